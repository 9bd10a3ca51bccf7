# Partinico-ADF top: port budgets beside the specification's

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["addr_*", "chain_in_*", "reg_req", "reg_addr*", "reg_data*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["op_*", "chain_out_*", "reg_ack", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
