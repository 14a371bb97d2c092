# Layout pictures

PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PICTURE_WIDTH ?= 800
PICTURE_SIZE_LIMIT := 300000

# Routed layout by unit, for the README
LAYOUT_IMAGE := $(PROJECT_ROOT)/doc/layout.png
LAYOUT_IMAGE_DEF ?= $(LAYOUT_BUILD)/eco/6_final.def

$(LAYOUT_IMAGE): $(LAYOUT_IMAGE_DEF) $(addprefix $(PROJECT_ROOT)/scripts/,layout_image.py layout_drawing.py)
	klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py -rd input=$< -rd output=$@ -rd width=$(PICTURE_WIDTH) \
	  -rd lefs="$(PICTURE_LEFS)"
	@test $$(stat -c %s $@) -lt $(PICTURE_SIZE_LIMIT) || (echo "$@ is over 300 KB"; rm -f $@; false)

.PHONY: layout_image
layout_image: $(LAYOUT_IMAGE)
