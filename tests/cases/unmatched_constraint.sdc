set_false_path -from [get_ports no_such_port]
