# Pictures of clic's layout; included by the top Makefile after flow/flow.mk

.PHONY: picture pictures-of

PICTURE_OPENROAD ?= openroad
PICTURE_KLAYOUT ?= klayout
PICTURE_THREADS ?= 2

# Units, cell density and clock tree of the final layout
picture: flow-eco3
	$(MAKE) --no-print-directory pictures-of ODB=$(FINAL_RESULTS)/6_final.odb \
		OUT=$(FLOW_ROOT)/reports/asap7/clic/$(FINAL_VARIANT)/pictures

# The same three of any stage's placed database, without the flow:
# make pictures-of ODB=database OUT=folder
pictures-of:
	@test -n "$(ODB)" && test -n "$(OUT)" || { echo "pictures-of: give ODB=database OUT=folder"; exit 1; }
	@test -f "$(ODB)" || { echo "pictures-of: no database $(ODB)"; exit 1; }
	mkdir -p $(OUT)
	rm -f $(OUT)/layout.txt
	PICTURE_ODB=$(abspath $(ODB)) PICTURE_DATA=$(abspath $(OUT))/layout.txt \
		$(PICTURE_OPENROAD) -no_splash -threads $(PICTURE_THREADS) -exit $(abspath scripts/layout_pictures.tcl)
	QT_QPA_PLATFORM=offscreen $(PICTURE_KLAYOUT) -z -nc -rx -r $(abspath scripts/layout_shot.py) \
		-rd data=$(abspath $(OUT))/layout.txt -rd out=$(abspath $(OUT))
