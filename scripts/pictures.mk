# Layout pictures

# Routed layout for the documents
LAYOUT_IMAGE := $(PROJECT_ROOT)/doc/layout.png

$(LAYOUT_IMAGE): $(LAYOUT_BUILD)/eco/6_final.def $(PROJECT_ROOT)/flow/layout_image.py
	klayout -zz -r $(PROJECT_ROOT)/flow/layout_image.py -rd input=$(LAYOUT_BUILD)/eco/6_final.gds -rd output=$@ \
	  -rd width=800
	@test $$(stat -c %s $@) -lt 300000 || (echo "$@ is over 300 KB"; rm -f $@; false)

.PHONY: layout_image
layout_image: $(LAYOUT_IMAGE)
