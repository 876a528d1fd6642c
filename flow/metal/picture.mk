# Release 2.2's change on the routed cluster for the documents, release 2.1 and release 2.2 over the same
# window around the command crossing. The pictures are drawn from whatever final DEFs stand in the two
# build folders, so nothing is rebuilt for them.
METAL_PICTURE_DEFS = $(METAL_START)/final.def build/cluster_metal/final.def
METAL_PICTURE_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
METAL_PICTURE_WINDOW = 44.5 99.5 67.5 105.2
METAL_PICTURE_WORK = build/metal_pictures
METAL_PICTURE = $(HANDOFF_PYTHON) scripts/metal_picture.py --titles "Release 2.1" "Release 2.2" \
  --tech-lef $(METAL_PICTURE_LEF) --lef $(KIT_CELL_LEF) build/tile_spares/views/tile.lef

.PHONY: metal-pictures metal-pictures-faults

metal-pictures:
	mkdir -p doc/images
	$(METAL_PICTURE) --map $(METAL_MAP) --before $(word 1,$(METAL_PICTURE_DEFS)) --after $(word 2,$(METAL_PICTURE_DEFS)) \
	  --window $(METAL_PICTURE_WINDOW) --png doc/images/cluster_metal_before.png doc/images/cluster_metal_after.png

# a missing DEF, a net in neither DEF and a window away from the change must each end in FAIL
metal-pictures-faults:
	rm -rf $(METAL_PICTURE_WORK)
	mkdir -p $(METAL_PICTURE_WORK)
	sed 's/^connect _11901_ B _01986_ /connect _11901_ B _01986_missing /' $(METAL_MAP) > $(METAL_PICTURE_WORK)/net.map
	grep -q _01986_missing $(METAL_PICTURE_WORK)/net.map
	for fault in def net window; do \
	  before=$(word 1,$(METAL_PICTURE_DEFS)); map=$(METAL_MAP); window="$(METAL_PICTURE_WINDOW)"; \
	  case $$fault in def) before=$(METAL_PICTURE_WORK)/missing.def;; net) map=$(METAL_PICTURE_WORK)/net.map;; \
	    window) window="150 20 160 30";; esac; \
	  $(METAL_PICTURE) --map $$map --before $$before --after $(word 2,$(METAL_PICTURE_DEFS)) --window $$window \
	    --png $(METAL_PICTURE_WORK)/$$fault.before.png $(METAL_PICTURE_WORK)/$$fault.after.png \
	    > $(METAL_PICTURE_WORK)/$$fault.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL ' $(METAL_PICTURE_WORK)/$$fault.log; then \
	    echo "pass $$fault: $$(grep -m 1 '^FAIL ' $(METAL_PICTURE_WORK)/$$fault.log)"; \
	  else echo "FAIL $$fault: the picture was drawn"; cat $(METAL_PICTURE_WORK)/$$fault.log; exit 1; fi; \
	done
