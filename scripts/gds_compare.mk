# GDS comparison of release 2.1 and its metal-only change

GDS_COMPARE_REFERENCE ?= $(START_LAYOUT)/eco/6_final.gds
GDS_COMPARE_CHANGED ?= $(RELEASE_LAYOUT)/6_final.gds
GDS_COMPARE_DIR ?= $(LAYOUT_BUILD)/checks/gds_compare
GDS_COMPARE_FAULT_DIR ?= $(LAYOUT_BUILD)/failures/gds_compare
GDS_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: gds_compare gds_compare_faults
gds_compare:
	@mkdir -p $(GDS_COMPARE_DIR)
	$(PYTHON) $(PROJECT_ROOT)/scripts/gds_compare.py $(GDS_COMPARE_REFERENCE) $(GDS_COMPARE_CHANGED) \
	  --layer-properties $(GDS_LAYER_PROPERTIES) --layer-map $(GDS_LAYER_MAP) \
	  --report $(GDS_COMPARE_DIR)/gds_compare.txt

# Faulty copies of the changed GDS and of the layer map, which must fail, beside a copy with metal changes alone
gds_compare_faults:
	PYTHON=$(PYTHON) $(PROJECT_ROOT)/tests/scripts/test_gds_compare.sh $(GDS_COMPARE_REFERENCE) \
	  $(GDS_COMPARE_CHANGED) $(GDS_LAYER_PROPERTIES) $(GDS_LAYER_MAP) $(GDS_COMPARE_FAULT_DIR)
