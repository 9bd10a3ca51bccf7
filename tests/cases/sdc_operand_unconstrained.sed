# Bad input: the operand port loses its output delays
/set_output_delay.*get_ports op_\*/d
