# the README's layout picture, a small copy of the flow's picture of the routed block
LAYOUT_PICTURE ?= $(BUILD)/$(HANDOFF).png

.PHONY: doc-picture
doc-picture:
	@test -f $(LAYOUT_PICTURE) || { echo "no picture at $(LAYOUT_PICTURE): run the flow first"; exit 1; }
	convert $(LAYOUT_PICTURE) -resize 280x -colors 32 doc/layout.png
