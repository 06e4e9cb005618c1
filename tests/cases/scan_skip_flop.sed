s/\.SCD(\\u_config\.threshold\[126\] ),/.SCD(scan_in[1]),/
