# routed layout picture with the cells coloured by unit
PICTURE_DEF ?= $(BUILD)/final.def
PICTURE_PNG ?= runs/$(TOP)_routed.png

.PHONY: picture-routed

picture-routed: flow/lib/units_picture.py
	$(PYTHON) flow/lib/units_picture.py $(PICTURE_DEF) $(PICTURE_PNG) $(LEF_LIST)

# small copy of the routed picture for the README, 600 px wide (ffmpeg, as CI installs it)
PICTURE_SMALL ?= runs/$(TOP)_small.png

.PHONY: picture-small

picture-small:
	ffmpeg -y -loglevel error -i $(PICTURE_PNG) -vf scale=600:-1:flags=lanczos $(PICTURE_SMALL)
