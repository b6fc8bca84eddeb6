/-max .*\[get_ports \{scan_out\[0\]\}\]$/s/^set_output_delay 600(\.0+)? /set_output_delay 620 /
