# the README's layout picture, a small copy of the flow's picture of the routed block
LAYOUT_PICTURE ?= $(BUILD)/$(HANDOFF).png

.PHONY: doc-picture
doc-picture:
	@test -f $(LAYOUT_PICTURE) || { echo "no picture at $(LAYOUT_PICTURE): run the flow first"; exit 1; }
	convert $(LAYOUT_PICTURE) -resize 280x -colors 32 doc/layout.png

# the spare clusters in red over the placement, for the README
.PHONY: spare-picture
spare-picture: $(BUILD)/7_place.odb
	$(PYTHON) scripts/spare_picture.py --def $(BUILD)/7_place.def --lef $(BUILD)/platform/lef/*.lef --out $(BUILD)/7_place_spares.png
	convert $(BUILD)/7_place_spares.png -resize 280x doc/spares.png
