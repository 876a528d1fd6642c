# release 2.2's spare check: the changed cluster with the change's map, against release 2.1's layout
# (make VARIANT=metal metal-spare-check metal-spare-check-faults)

METAL_SPARE_CLUSTER = --level cluster --def $(CLUSTER_BUILD)/final.def --lef $(KIT_CELL_LEF) $(TILE_VIEWS)/tile.lef \
  --change $(METAL_MAP) --before $(METAL_START)/final.def

.PHONY: metal-spare-check metal-spare-check-faults

# the layouts are prerequisites in the variant alone, so that another variant stops at the test below
# instead of laying out its own cluster first
ifeq ($(VARIANT),metal)
metal-spare-check metal-spare-check-faults: $(CLUSTER_BUILD)/final.def $(TILE_VIEWS)/tile.lef \
  $(METAL_START)/final.def $(METAL_MAP)
endif

metal-spare-check:
	test "$(VARIANT)" = metal
	$(SPARE_CHECK) $(METAL_SPARE_CLUSTER) --table $(CLUSTER_BUILD)/spares.csv

metal-spare-check-faults:
	test "$(VARIANT)" = metal
	$(SPARE_CHECK) $(METAL_SPARE_CLUSTER) --faults tests/cases/spare_faults_metal.json \
	  --work $(CLUSTER_BUILD)/spare_faults
