# Valga-ACQ limits for the abort ECO: the block's own, unchanged
include = "signoff/valga_acq.limits.toml"
