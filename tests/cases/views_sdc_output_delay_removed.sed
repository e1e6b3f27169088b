/^set_output_delay .*\[get_ports {demod_valid}\]/d
