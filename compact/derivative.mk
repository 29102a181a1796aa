# Release 3.1: the derivative's changes to the project's rules, read by its copy's Makefile
# The ECO stage's clock trim is judged again in each of its passes, on an extraction of that pass's
# routed layout made as sign-off extracts it. The repair step therefore reads the extraction script
# and the extraction rules of both corners, writes each pass into a folder of its own, and is given
# the extraction command.
ECO_RC_RULES := $(foreach rc,max min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)
ECO_REPAIR_FILES = $(ECO_EXTRACT_FILES) $(ECO_RC_RULES)
ECO_REPAIR_SETTINGS = $(OPENROAD)
ECO_REPAIR_DIRS = $(ECO_DIR)/passes
ECO_REPAIR_VARIABLES = ECO_PASS_DIR=$(ECO_DIR)/passes ECO_EXTRACT="$(OPENROAD) -exit -no_init flow/extract.tcl"
