# speed grades other than 1.1 GHz: their sources, constraints, layouts and sign-off
#
# A grade starts from release 1.1's sources: rtl/ and tb/ with eco/rtl.patch and eco/tb.patch,
# then the grade's own RTL patches (grade/GRADE/rtl/*.patch, in name order) and its bench patch
# (grade/GRADE/tb.patch), all applied to a copy under build/grade_GRADE/src. rtl/ and tb/ stay as
# release 1.0 has them. Every layout target of tile.mk and cluster.mk builds the grade with
# GRADE=1200 on make's command line, into build/tile_1200 and build/cluster_1200.

GRADE_DIR = grade/$(GRADE)
GRADE_PATCHES = eco/rtl.patch eco/tb.patch $(sort $(wildcard $(GRADE_DIR)/rtl/*.patch)) $(wildcard $(GRADE_DIR)/tb.patch)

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
$(sort $(TILE_RTL) $(CLUSTER_RTL) $(CLUSTER_TILE_RTL)): $(GRADE_SRC)/patched ;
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
