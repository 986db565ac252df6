IMAGES_ODB ?= $(BUILD)/flow/results/asap7/$(TOP)/$(MRB_SIGNOFF_LAYOUT)/6_final.odb
IMAGES_IR ?= $(BUILD)/signoff-full/ir
IMAGES_BUMPS ?= signoff/bumps.toml
IMAGES_OUT ?= $(BUILD)/images
IMAGES_LABEL ?= $(notdir $(IMAGES_ODB))
IMAGES_PYTHON ?= python3
IMAGES_SETTING = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
IMAGES_DATA = $(IMAGES_OUT)/data

.PHONY: images images-tool

images-tool:
	@$(IMAGES_PYTHON) -c "import matplotlib, numpy" 2> /dev/null || \
	  { echo "images: $(IMAGES_PYTHON) cannot import matplotlib, install the pip package matplotlib" >&2; exit 1; }

# unit map, clock tree and drop map of one routed database; the drop map
# reads the per-node voltages that sign-off's ir check wrote
images: images-tool
	mkdir -p $(IMAGES_DATA)
	IMAGE_ODB=$(IMAGES_ODB) IMAGE_DATA=$(IMAGES_DATA) KEEPOUT_SIZE=$(call IMAGES_SETTING,KEEPOUT_SIZE) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/image_dump.tcl
	$(IMAGES_PYTHON) -B flow/image_units.py --data $(IMAGES_DATA) --label "$(IMAGES_LABEL)" --out $(IMAGES_OUT)/units.png
	$(IMAGES_PYTHON) -B flow/image_clock.py --data $(IMAGES_DATA) --label "$(IMAGES_LABEL)" --out $(IMAGES_OUT)/clock.png
	$(IMAGES_PYTHON) -B flow/image_drop.py --data $(IMAGES_DATA) --label "$(IMAGES_LABEL)" --out $(IMAGES_OUT)/drop.png \
	  --ir $(IMAGES_IR) --bumps $(IMAGES_BUMPS) --pad $(call IMAGES_SETTING,BUMP_PAD)
