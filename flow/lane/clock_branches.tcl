set block [ord::get_db_block]
set db [ord::get_db]

# LANE CLOCK BRANCHES
# The capture flops get their own branch from lane_clk, apart from the FIFO write side, so that their
# insertion stays short and is not balanced against the 400 FIFO entries. Both branch cells stand at
# the lane_clk pin and each branch net then gets its own tree.
# The capture branch starts with a delay cell. Its own tree is only about 0.3 ns at the slow corner, and
# the delay moves the capture edge towards the middle of the data eye.
set port [$block findBTerm lane_clk]
set root [$port getNet]
set core [$block getCoreArea]
set pin [[lindex [$port getBPins] 0] getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]

set branches {}
set roots {}
foreach {name master} {lane_clk_capture sg13g2_dlygate4sd2_1 lane_clk_fifo sg13g2_buf_8} {
  set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_root]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  dict set branches $name $net
  lappend roots $cell
}

set moved {lane_clk_capture 0 lane_clk_fifo 0}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  set branch [expr {[string match u_capture.capture_word* [$inst getName]] ? "lane_clk_capture" : "lane_clk_fifo"}]
  $iterm disconnect
  $iterm connect [dict get $branches $branch]
  dict incr moved $branch
}
foreach cell $roots {
  [$cell findITerm A] connect $root
  $cell setDoNotTouch 1
}
global_connect
if {[dict get $moved lane_clk_capture] != 50} {
  error "clock branches: [dict get $moved lane_clk_capture] capture flops found, 50 expected"
}
puts "clock branches: [dict get $moved lane_clk_capture] capture flops and [dict get $moved lane_clk_fifo] FIFO sinks split at lane_clk"

# CORE CLOCK ROOT
# The core tree starts at a buffer under the core_clk pin, as the lane branches do at theirs. Left to
# itself, the tree builder put its root near the middle of the partition, so the pin drove some 700 um of
# wire and 108 fF, and the partition's timing model, which lumps that load on the pin, read the core
# clock 27 ps later than the flat routed timing.
set port [$block findBTerm core_clk]
set source [$port getNet]
set pin [[lindex [$port getBPins] 0] getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 10000)}]
set cell [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] core_clk_root]
set net [odb::dbNet_create $block core_clk_tree]
$net setSigType CLOCK
foreach iterm [$source getITerms] {
  $iterm disconnect
  $iterm connect $net
}
[$cell findITerm X] connect $net
[$cell findITerm A] connect $source
$cell setLocation $x $y
$cell setPlacementStatus PLACED
$cell setDoNotTouch 1
global_connect

source [file dirname [info script]]/../clock_gates.tcl

# CORE TREE AND FIFO BRANCH
# The tree builder balances a clock through its gates only when it finds the nets itself, and a list of
# nets would leave the gated nets unbalanced. The core tree and the FIFO branch are therefore built here
# with no list, while the capture branch is cut off, and the stage itself then builds the capture branch
# alone from its list.
set capture_root [$block findInst lane_clk_capture_root]
$capture_root setDoNotTouch 0
[$capture_root findITerm A] disconnect
source $::env(LANE_CTS_HOOK)
[$capture_root findITerm A] connect $root
$capture_root setDoNotTouch 1
