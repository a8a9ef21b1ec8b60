# LAYOUT PICTURES
# Both pictures are drawn from the final DEF as it stands. The target never
# rebuilds the layout, because that would start the whole flow: it stops on a
# missing DEF instead, and make final writes one.
PICTURES := $(BUILD)/pictures
PICTURE_DEF ?= $(FINAL_DEF)
PICTURE_LEF_LIST ?= $(FINAL_DIR)/lef_files.txt
PICTURE_PYTHON ?= $(PYTHON_EXE)

.PHONY: layout-pictures layout-picture-routed layout-picture-units

layout-pictures: layout-picture-routed layout-picture-units

# $(call picture_inputs,FILES)
picture_inputs = for input in $(1); do test -s $$input || { echo "missing input $$input"; exit 1; }; done

# The supply mesh would cover the cells, and M8 and M9 carry nothing else.
# Fill cells are hidden so that the placed logic stands out from the gaps.
ROUTED_HIDDEN := Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8 {Instances/Physical/Fill cell}

# Drawn three times finer than it is kept, since the viewer leaves out cells
# under a pixel, then averaged down to stay under 3 MB.
layout-picture-routed:
	$(call picture_inputs,$(PICTURE_DEF) $(FLOW_SETTINGS) flow/libraries.tcl)
	mkdir -p $(PICTURES)
	rm -f $(PICTURES)/routed-full.png $(PICTURES)/layout-routed-large.png
	FLOW_DIR=flow FLOW_IMAGE_DEF=$(PICTURE_DEF) FLOW_IMAGE=$(PICTURES)/routed-full.png FLOW_IMAGE_WIDTH=4800 \
	  FLOW_IMAGE_HIDDEN='$(ROUTED_HIDDEN)' \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(PICTURES)/routed.log 2>&1 \
	  || { tail -20 $(PICTURES)/routed.log; exit 1; }
	test -s $(PICTURES)/routed-full.png || { echo "save_image wrote no picture, see $(PICTURES)/routed.log"; exit 1; }
	python3 scripts/shrink_image.py $(PICTURES)/routed-full.png $(PICTURES)/layout-routed-large.png --factor 3
	python3 scripts/png_note.py $(PICTURES)/layout-routed-large.png --script flow/image.tcl --source $(PICTURE_DEF)
	mv $(PICTURES)/layout-routed-large.png $(PICTURE_PREFIX)layout-routed-large.png

layout-picture-units:
	$(call picture_inputs,$(PICTURE_DEF) $(PICTURE_LEF_LIST))
	test -n "$(PICTURE_PYTHON)" || { echo "set PYTHON_EXE to a Python with the klayout module"; exit 1; }
	mkdir -p $(PICTURES)
	rm -f $(PICTURES)/layout-units.png
	$(PICTURE_PYTHON) scripts/unit_picture.py --def $(PICTURE_DEF) --lef-list $(PICTURE_LEF_LIST) \
	  --out $(PICTURES)/layout-units.png --summary $(PICTURES)/units.txt
	test -s $(PICTURES)/layout-units.png || { echo "save_image wrote no picture"; exit 1; }
	mv $(PICTURES)/layout-units.png $(PICTURE_PREFIX)layout-units.png
