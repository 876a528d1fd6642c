# spare cells of both levels' final layouts, and the same check on planted faults
# (make VARIANT=spares spare-check spare-check-faults)

SPARE_CHECK = python3 scripts/spare_check.py
SPARE_TILE = --level tile --def $(TILE_BUILD)/final.def --lef $(KIT_CELL_LEF)
SPARE_CLUSTER = --level cluster --def $(CLUSTER_BUILD)/final.def --lef $(KIT_CELL_LEF) $(TILE_VIEWS)/tile.lef

.PHONY: spare-check spare-check-faults

spare-check: $(TILE_BUILD)/final.def $(CLUSTER_BUILD)/final.def $(TILE_VIEWS)/tile.lef
	$(SPARE_CHECK) $(SPARE_TILE) --table $(TILE_BUILD)/spares.csv
	$(SPARE_CHECK) $(SPARE_CLUSTER) --table $(CLUSTER_BUILD)/spares.csv

spare-check-faults: $(TILE_BUILD)/final.def $(CLUSTER_BUILD)/final.def $(TILE_VIEWS)/tile.lef
	$(SPARE_CHECK) $(SPARE_TILE) --faults tests/cases/spare_faults_tile.json --work $(TILE_BUILD)/spare_faults
	$(SPARE_CHECK) $(SPARE_CLUSTER) --faults tests/cases/spare_faults_cluster.json --work $(CLUSTER_BUILD)/spare_faults

# the spare tables go with the hand-off views
.PHONY: spares-checks
spares-checks: spare-check spare-check-faults
	test "$(VARIANT)" = spares
	mkdir -p $(GRADE_HANDOFF)/tile $(GRADE_HANDOFF)/cluster
	cp $(TILE_BUILD)/spares.csv $(GRADE_HANDOFF)/tile/tile_spares.csv
	cp $(CLUSTER_BUILD)/spares.csv $(GRADE_HANDOFF)/cluster/cluster_spares.csv

# what every landing runs of the variant: the tile placed with its spares, and the spare check on it
.PHONY: spare-check-placed ci-spares
spare-check-placed: $(TILE_BUILD)/2_3_place.def
	test "$(VARIANT)" = spares
	$(SPARE_CHECK) --level tile --def $(TILE_BUILD)/2_3_place.def --lef $(KIT_CELL_LEF) \
	  --table $(TILE_BUILD)/spares_placed.csv

ci-spares:
	$(MAKE) VARIANT=spares spare-check-placed
