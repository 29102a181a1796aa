# Valga-ACQ limits for the metal-only ECO of revision 3: the block's own, unchanged
include = "signoff/valga_acq.limits.toml"
