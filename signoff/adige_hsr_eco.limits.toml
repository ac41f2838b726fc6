kind = "block"
kit = "asap7"

# PORT BUDGETS OF THE ECO REVISION
# The first entry that matches a port binds, so this file is included ahead
# of the top's locked limits. stamp_ready and the tile update keep theirs.
[[timing.port]]
name = ["stamp_valid", "stamp_data*"]
modes = ["func"]
input_pct = [0, 55]

[[timing.port]]
name = ["disp_*"]
modes = ["func"]
output_pct = [0, 50]
