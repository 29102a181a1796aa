# Picture of the abort ECO over the die

ABORT_PICTURE := $(ABORT_LAYOUT_DIR)/abort_eco.png
ABORT_PICTURE_RECORDS := $(ABORT_LAYOUT_DIR)/place.tcl $(ABORT_LAYOUT_DIR)/clock.tcl $(ABORT_LAYOUT_DIR)/start_cells.txt

.PHONY: abort-picture

abort-picture: $(ABORT_PICTURE)

$(ABORT_PICTURE): $(ABORT_DEF) $(ABORT_PICTURE_RECORDS) eco/abort_picture.tcl
	@mkdir -p $(ABORT_LAYOUT_DIR)/logs
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ABORT_DEF) PICTURE=$@ ABORT_PLACE_RECORD=$(ABORT_LAYOUT_DIR)/place.tcl \
	    ABORT_CLOCK_RECORD=$(ABORT_LAYOUT_DIR)/clock.tcl ABORT_CELLS=$(ABORT_LAYOUT_DIR)/start_cells.txt \
	    $(OPENROAD) -exit -no_init eco/abort_picture.tcl > $(ABORT_LAYOUT_DIR)/logs/abort_picture.log 2>&1 \
	    || { tail -20 $(ABORT_LAYOUT_DIR)/logs/abort_picture.log; exit 1; }
	grep -E '^(patch|repair|spare|other) |spare clusters' $(ABORT_LAYOUT_DIR)/logs/abort_picture.log
