# routed layout picture with the cells coloured by unit
PICTURE_DEF ?= $(BUILD)/final.def
PICTURE_PNG ?= runs/$(TOP)_routed.png

.PHONY: picture-routed

picture-routed: flow/lib/units_picture.py
	$(PYTHON) flow/lib/units_picture.py $(PICTURE_DEF) $(PICTURE_PNG) $(LEF_LIST)
