# ROUTABILITY TRIAL
# laypnr's check_routability routes a copy without timing and changes nothing.
set routable [check_routability -report_file $::top_congestion_report]
puts "routability trial: [expr {$routable ? {clean} : {congested}}]"
