# the layout pictures of the README, drawn from the final DEFs, with each partition instance
# drawn from the partition's own DEF. The rule reads what the flow has built and never starts it.
# Both pictures use bins of about six pixels, so the partition's are half the size of the top's.
PICTURES_DIR ?= doc/images
PICTURE_DEF_vrf_part ?= $(BUILD)/vrf_part/9_final/final.def
PICTURE_DEF_seafarer_vrf ?= $(BUILD)/seafarer_vrf/9_final/final.def
DRAW_LAYOUT = $(PYTHON) flow/scripts/draw_layout.py --lefs $(SC_LEFS) $(MACRO_LEFS)

.PHONY: readme-image
readme-image:
	@mkdir -p $(PICTURES_DIR)
	$(DRAW_LAYOUT) --def $(PICTURE_DEF_vrf_part) --width 700 --bin 1.08 --macros 16 \
	  --out $(PICTURES_DIR)/vrf_part_routed.png
	$(DRAW_LAYOUT) --def $(PICTURE_DEF_seafarer_vrf) --block vrf_part=$(PICTURE_DEF_vrf_part) \
	  --width 1200 --bin 2.16 --macros 66 --out $(PICTURES_DIR)/seafarer_vrf_routed.png
