# Layout pictures

PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PICTURE_WIDTH ?= 800
PICTURE_SIZE_LIMIT := 300000

# Routed layout by unit, for the README
LAYOUT_IMAGE := $(PROJECT_ROOT)/doc/layout.png
LAYOUT_IMAGE_DEF ?= $(RELEASE_LAYOUT)/6_final.def

$(LAYOUT_IMAGE): $(LAYOUT_IMAGE_DEF) $(addprefix $(PROJECT_ROOT)/scripts/,layout_image.py layout_drawing.py)
	klayout -zz -r $(PROJECT_ROOT)/scripts/layout_image.py -rd input=$< -rd output=$@ -rd width=$(PICTURE_WIDTH) \
	  -rd lefs="$(PICTURE_LEFS)"
	@test $$(stat -c %s $@) -lt $(PICTURE_SIZE_LIMIT) || (echo "$@ is over 300 KB"; rm -f $@; false)

.PHONY: layout_image
layout_image: $(LAYOUT_IMAGE)

# Global-route congestion of a placed layout, with the flow's tracks and layer adjustments
# The overflow drawn and summed by region is this route's, or that of another route of the same layout given as its
# congestion report and the log that holds the router's final table (the flow's own global route, for example).
CONGESTION_DEF ?= $(LAYOUT_BUILD)/3_place.def
CONGESTION_DIR ?= $(LAYOUT_BUILD)/congestion
CONGESTION_IMAGE ?= $(CONGESTION_DIR)/congestion.png
CONGESTION_OVERFLOW_REPORT ?= $(CONGESTION_DIR)/congestion.rpt
CONGESTION_OVERFLOW_LOG ?= $(CONGESTION_DIR)/global_route.log

.PHONY: congestion_map
congestion_map: $(CONGESTION_DEF)
	@mkdir -p $(CONGESTION_DIR)
	QT_QPA_PLATFORM=offscreen CONGESTION_FLOW_CONFIG=$(PROJECT_ROOT)/flow/config.mk CONGESTION_LEFS="$(PICTURE_LEFS)" \
	  CONGESTION_DEF=$(CONGESTION_DEF) CONGESTION_REPORT=$(CONGESTION_DIR)/congestion.rpt \
	  CONGESTION_HEAT_MAP=$(CONGESTION_DIR)/heat_map.csv \
	  openroad -no_init -no_splash -threads $(THREADS) -exit $(PROJECT_ROOT)/scripts/congestion_map.tcl \
	  > $(CONGESTION_DIR)/global_route.log 2>&1 || (tail -20 $(CONGESTION_DIR)/global_route.log; false)
	grep -E "^Congestion:|^Total " $(CONGESTION_DIR)/global_route.log
	@! grep -m 3 "GRT-0114" $(CONGESTION_DIR)/global_route.log || \
	  (echo "Congestion: region adjustments wrapped capacities round in the router, so its figures are void"; false)
	klayout -zz -r $(PROJECT_ROOT)/scripts/congestion_image.py -rd input=$(CONGESTION_DEF) -rd lefs="$(PICTURE_LEFS)" \
	  -rd heatmap=$(CONGESTION_DIR)/heat_map.csv -rd report=$(CONGESTION_OVERFLOW_REPORT) \
	  -rd log=$(CONGESTION_OVERFLOW_LOG) -rd summary=$(CONGESTION_DIR)/summary.txt \
	  -rd output=$(CONGESTION_IMAGE) -rd width=$(PICTURE_WIDTH)
	@test $$(stat -c %s $(CONGESTION_IMAGE)) -lt $(PICTURE_SIZE_LIMIT) || \
	  (echo "$(CONGESTION_IMAGE) is over 300 KB"; rm -f $(CONGESTION_IMAGE); false)
