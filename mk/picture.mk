# routed layout picture with the cells coloured by unit
PICTURE_DEF ?= $(BUILD)/final.def

.PHONY: picture-routed

picture-routed: flow/lib/units_picture.py
	$(PYTHON) flow/lib/units_picture.py $(PICTURE_DEF) runs/$(TOP)_routed.png $(LEF_LIST)
