# speed grades other than 1.1 GHz: their sources, constraints, layouts and sign-off
#
# A grade starts from release 1.1's sources: rtl/ and tb/ with eco/rtl.patch and eco/tb.patch,
# then the grade's own RTL patches (grade/GRADE/rtl/*.patch, in name order) and its bench patch
# (grade/GRADE/tb.patch), all applied to a copy under build/grade_GRADE/src. rtl/ and tb/ stay as
# release 1.0 has them. Every layout target of tile.mk and cluster.mk builds the grade with
# GRADE=1200 on make's command line, into build/tile_1200 and build/cluster_1200.

GRADE_DIR = grade/$(GRADE)
GRADE_PATCHES = eco/rtl.patch eco/tb.patch $(sort $(wildcard $(GRADE_DIR)/rtl/*.patch)) $(wildcard $(GRADE_DIR)/tb.patch) \
  $(if $(filter metal recovery crossing handshake hold,$(VARIANT)),$(METAL_PATCHES)) \
  $(if $(filter recovery crossing handshake hold,$(VARIANT)),$(RECOVERY_PATCHES)) \
  $(if $(filter crossing handshake hold,$(VARIANT)),$(CROSSING_PATCHES)) \
  $(if $(filter handshake hold,$(VARIANT)),$(HANDSHAKE_PATCHES)) $(if $(filter hold,$(VARIANT)),$(HOLD_PATCHES))

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/patched

$(GRADE_SRC)/patched: $(call stamps,$(GRADE_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*))
	test "$(GRADE)" != 1100
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ifneq ($(GRADE),1100)
$(sort $(CLUSTER_RTL) $(CLUSTER_TILE_RTL)): $(GRADE_SRC)/patched ;
$(filter-out $(CLUSTER_RTL) $(CLUSTER_TILE_RTL),$(TILE_RTL)): $(TILE_SRC)/patched ;
endif

# the tile of releases 2.2, 2.3, 2.6 to 2.8 is release 2.1's, from the grade's own sources
ifneq ($(filter metal recovery crossing handshake hold,$(VARIANT)),)
$(TILE_SRC)/patched: FORCE
	$(MAKE) VARIANT=spares grade-sources
endif

# the grade's constraints by mode, written from the 1.1 GHz grade's with the grade's period and hop
# split (constraints/grade_GRADE.toml); committed, and checked here to be up to date
.PHONY: grade-constraints grade-constraints-check
GRADE_CONSTRAINTS = python3 scripts/grade_constraints.py --grade constraints/grade_$(GRADE).toml \
  --base constraints/grade_1100.toml

grade-constraints:
	$(GRADE_CONSTRAINTS) --write

grade-constraints-check:
	$(GRADE_CONSTRAINTS) --check

# the same against a base grade that the constraints do not carry: it must fail
.PHONY: grade-constraints-fault
grade-constraints-fault:
	! python3 scripts/grade_constraints.py --grade constraints/grade_$(GRADE).toml \
	  --base tests/cases/grade_base_wrong.toml --check

# the grade from a clean checkout: both levels laid out afresh, each signed off (the cluster's levels
# check reads the tile's run), then the hand-off and the own checks on the same layouts, all of which
# run even where one fails (-k), so that a release run reports every check
.PHONY: grade grade-release release-2.0 release-2.1 release-2.2 release-2.3 release-2.6 release-2.7 release-2.8 \
  bench-grade

grade:
	test "$(GRADE)" != 1100
	$(MAKE) tile-gds tile-views
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/tile_$(TILE_SUFFIX).toml
	$(MAKE) cluster-synth cluster-gds cluster-views
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/cluster_$(LEVEL_SUFFIX).toml
	$(MAKE) grade-handoff
	$(MAKE) GRADE=1100 VARIANT= handoff
	$(MAKE) -k grade-pin-table-check grade-checks $(if $(VARIANT),$(VARIANT)-checks)

grade-release:
	$(MAKE) grade SIGNOFF_FLAGS=--release

# release 2.0 is the 1.2 GHz grade, release 2.1 its spares variant
release-2.0:
	$(MAKE) grade-release GRADE=1200 VARIANT=

release-2.1:
	$(MAKE) grade-release VARIANT=spares

# release 2.2 starts from release 2.1's routed cluster, brought up to date first
release-2.2:
	$(MAKE) VARIANT=spares cluster-final
	$(MAKE) grade-release VARIANT=metal

# release 2.3 lays out its own top over release 2.1's tile
release-2.3:
	$(MAKE) grade-release VARIANT=recovery

# release 2.6 starts from release 2.3's routed cluster, brought up to date first
release-2.6:
	$(MAKE) VARIANT=recovery cluster-final
	$(MAKE) grade-release VARIANT=crossing

# release 2.7 starts from release 2.6's routed cluster, which starts from release 2.3's
release-2.7:
	$(MAKE) VARIANT=recovery cluster-final
	$(MAKE) VARIANT=crossing cluster-final
	$(MAKE) grade-release VARIANT=handshake

# release 2.8 starts from release 2.7's routed cluster, which starts from release 2.6's and 2.3's
release-2.8:
	$(MAKE) VARIANT=recovery cluster-final
	$(MAKE) VARIANT=crossing cluster-final
	$(MAKE) VARIANT=handshake cluster-final
	$(MAKE) grade-release VARIANT=hold

# the grade's bench on its patched sources, as the sign-off command runs it
bench-grade: $(GRADE_SRC)/patched
	test "$(GRADE)" != 1100
	$(SIGNOFF) signoff/cluster_$(GRADE).toml --only lock,design,bench --out build/signoff/grade-$(GRADE)-bench

# layout pictures of the grade for the documents, drawn from the final DEFs
.PHONY: grade-pictures
grade-pictures: $(TILE_BUILD)/final.def $(CLUSTER_BUILD)/final.def $(TILE_BUILD)/views/tile.lef flow/picture.tcl
	test "$(GRADE)" != 1100
	mkdir -p doc/images
	DEF=$(TILE_BUILD)/final.def PICTURE=$(CURDIR)/doc/images/tile_$(LEVEL_SUFFIX).png RESOLUTION=0.16 LEFS= $(PICTURE) \
	  > $(TILE_BUILD)/picture.log 2>&1
	DEF=$(CLUSTER_BUILD)/final.def PICTURE=$(CURDIR)/doc/images/cluster_$(LEVEL_SUFFIX).png RESOLUTION=0.5 \
	  LEFS=$(TILE_BUILD)/views/tile.lef $(PICTURE) > $(CLUSTER_BUILD)/picture.log 2>&1

# the spares variant's pictures over exactly the die, with every spare group outlined (band groups
# in magenta)
.PHONY: spares-pictures
spares-pictures: $(TILE_BUILD)/final.def $(CLUSTER_BUILD)/final.def $(TILE_BUILD)/views/tile.lef flow/picture.tcl \
    scripts/mark_spares.py
	test "$(VARIANT)" = spares
	mkdir -p doc/images
	DEF=$(TILE_BUILD)/final.def PICTURE=$(CURDIR)/doc/images/tile_spares.png WIDTH=713 LEFS= $(PICTURE) \
	  > $(TILE_BUILD)/picture.log 2>&1
	$(HANDOFF_PYTHON) scripts/mark_spares.py --def $(TILE_BUILD)/final.def --png doc/images/tile_spares.png
	DEF=$(CLUSTER_BUILD)/final.def PICTURE=$(CURDIR)/doc/images/cluster_spares.png WIDTH=1200 \
	  LEFS=$(TILE_BUILD)/views/tile.lef $(PICTURE) > $(CLUSTER_BUILD)/picture.log 2>&1
	$(HANDOFF_PYTHON) scripts/mark_spares.py --def $(CLUSTER_BUILD)/final.def --png doc/images/cluster_spares.png

# the grade's bench must fail on release 1.1's RTL at the grade's period, where the quiet wait is
# shorter than the regulator's slowest answer, and on the grade's RTL run with the 1.1 GHz quiet wait
.PHONY: bench-grade-faults
GRADE_FAULTS = $(GRADE_SRC)/../faults

bench-grade-faults: $(GRADE_SRC)/patched eco-sources
	test "$(GRADE)" != 1100
	rm -rf $(GRADE_FAULTS)
	mkdir -p $(GRADE_FAULTS)/release-1.1 $(GRADE_FAULTS)/quiet-1024
	cp -r $(ECO_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_FAULTS)/release-1.1/
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_FAULTS)/quiet-1024/
	cd $(GRADE_FAULTS)/release-1.1 && $(SIM) -f tb/cluster_tb.f --top cluster_tb --seed 4 +test=power +seed=4 \
	  +period_ns=0.833 +quiet_cycles=1024 > power.log 2>&1; tail -n 1 power.log | grep -qx "BENCH FAIL" \
	  && grep -q "FAIL pwr_fab_req rose before the late acknowledge at 0.91 us was filtered" power.log \
	  && echo "pass release-1.1: $$(grep -m 1 'FAIL pwr_fab_req rose' power.log)"
	cd $(GRADE_FAULTS)/quiet-1024 && $(SIM) -f tb/cluster_tb.f --top cluster_tb --seed 1 +test=workload \
	  +period_ns=0.833 +quiet_cycles=1024 > workload.log 2>&1; tail -n 1 workload.log | grep -qx "BENCH FAIL" \
	  && echo "pass quiet-1024: $$(grep -m 1 FAIL workload.log)"

# the table of release 1.0's west-edge port places that later grades take over, written from its
# cluster DEF, and checked against it
.PHONY: grade-pin-table grade-pin-table-check
PIN_TABLE = python3 scripts/pin_table.py --def build/cluster/final.def --source "release 1.0's cluster DEF" \
  --exclude 'trk_*' --table flow/cluster/west_pins.csv

grade-pin-table:
	$(PIN_TABLE)

grade-pin-table-check:
	$(PIN_TABLE) --check

# what every landing runs of the 1.2 GHz grade: its constraints up to date, their check on a wrong
# base, and its bench on its sources
.PHONY: ci-1200
ci-1200:
	$(MAKE) GRADE=1200 grade-constraints-check grade-constraints-fault bench-grade
