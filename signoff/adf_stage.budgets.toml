# Partinico-ADF stage partition: first port budgets

[[timing.port]]
name = ["addr_*", "scan_en", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["fwd_in_*"]
modes = ["func"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = ["fwd_out_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["reg_req", "reg_addr*", "reg_data*", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = ["reg_ack"]
modes = ["func"]
output_ns = [0.0, 2.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["addr_*", "fwd_in_*", "reg_req", "reg_addr*", "reg_data*", "rst_n", "reg_rst_n", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["op_*", "fwd_out_*", "reg_ack", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
