# Partinico-ADF stage partition: port budgets from flat timing

[[timing.port]]
name = ["addr_*"]
modes = ["func"]
input_ns = [0.015, 0.405]

[[timing.port]]
name = ["scan_en", "rst_n"]
modes = ["func"]
input_ns = [0.115, 0.335]

[[timing.port]]
name = ["op_*"]
modes = ["func"]
output_ns = [0.015, 0.425]

[[timing.port]]
name = ["fwd_in_*"]
modes = ["func"]
input_ns = [0.010, 0.610]

[[timing.port]]
name = ["fwd_out_*"]
modes = ["func"]
output_ns = [0.005, 0.335]

[[timing.port]]
name = ["reg_req", "reg_addr*", "reg_data*", "reg_rst_n"]
modes = ["func"]
input_ns = [0.035, 2.145]

[[timing.port]]
name = ["reg_ack"]
modes = ["func"]
output_ns = [0.010, 2.035]

# The last chain takes the register port's budgets, so these bounds hold for both kinds of chain.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.035, 0.405]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.015, 0.420]

# Shift mode takes the functional -min budgets, since it runs the same paths outside the partition.
[[timing.port]]
name = ["addr_*"]
modes = ["shift"]
input_ns = [0.015, 4.5]

[[timing.port]]
name = ["scan_en", "rst_n"]
modes = ["shift"]
input_ns = [0.115, 4.5]

[[timing.port]]
name = ["op_*"]
modes = ["shift"]
output_ns = [0.015, 4.5]

[[timing.port]]
name = ["fwd_in_*"]
modes = ["shift"]
input_ns = [0.010, 4.5]

[[timing.port]]
name = ["fwd_out_*"]
modes = ["shift"]
output_ns = [0.005, 4.5]

[[timing.port]]
name = ["reg_req", "reg_addr*", "reg_data*", "reg_rst_n"]
modes = ["shift"]
input_ns = [0.035, 4.5]

[[timing.port]]
name = ["reg_ack"]
modes = ["shift"]
output_ns = [0.010, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.035, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.015, 4.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
