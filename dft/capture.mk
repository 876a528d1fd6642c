# at-speed capture mode: sign-off timing of both levels, the own sessions behind the path lists,
# and the planted slow path

CAPTURE_WORK = $(DFT_WORK)/capture
CAPTURE_THREADS = 3
CAPTURE_RELEASE_tile = build/signoff/tile_spares
CAPTURE_RELEASE_cluster = build/signoff/cluster_recovery
CAPTURE_SDC = constraints/tile_1200/func.sdc constraints/tile_1200/capture.sdc \
  constraints/cluster_1200/func.sdc constraints/cluster_1200/capture.sdc
CAPTURE_STA_SOURCES = dft/capture_sta.tcl $(CAPTURE_SDC)
# a cell on the cluster's worst setup path between scan flip-flops in capture, and the delay that
# is assigned as its late delay (ps)
CAPTURE_PLANT = _11492_ A Y 900

.PHONY: dft-capture-sta dft-capture-sta-plant dft-capture-signoff
# one sign-off run at a time, for memory
.NOTPARALLEL: dft-capture-signoff

# sign-off timing with the capture mode beside the signed-off ones
$(CAPTURE_WORK)/signoff/%/report.json: signoff/%.toml $(CAPTURE_SDC)
	$(SIGNOFF) signoff/$*.toml --only timing -j $(CAPTURE_THREADS) --out $(dir $@) || { rm -f $@; exit 1; }

dft-capture-signoff: $(CAPTURE_WORK)/signoff/tile_capture/report.json $(CAPTURE_WORK)/signoff/cluster_capture/report.json

# own sessions, LEVEL/MODE/CORNER; capture reads func's constants at SS
define capture_session
$(CAPTURE_WORK)/sta/$(1)/$(2)/$(3)/worst.tsv: $(CAPTURE_STA_SOURCES) $(if $(filter capture,$(2)),$(CAPTURE_WORK)/sta/$(1)/func/SS/worst.tsv)
	mkdir -p $$(dir $$@)
	CAPTURE_LEVEL=$(1) CAPTURE_MODE=$(2) CAPTURE_CORNER=$(3) CAPTURE_RELEASE=$(CAPTURE_RELEASE_$(1)) \
	  CAPTURE_OUT=$$(dir $$@) CAPTURE_FUNC=$(CAPTURE_WORK)/sta/$(1)/func/SS CAPTURE_PLANT= \
	  openroad -no_splash -no_init -threads 1 -exit dft/capture_sta.tcl > $$(dir $$@)sta.log 2>&1 \
	  || { tail -n 5 $$(dir $$@)sta.log; rm -f $$@; exit 1; }
endef
CAPTURE_SESSIONS = func/SS capture/SS capture/FF
$(foreach level,tile cluster,$(foreach session,$(CAPTURE_SESSIONS),\
  $(eval $(call capture_session,$(level),$(word 1,$(subst /, ,$(session))),$(word 2,$(subst /, ,$(session)))))))

CAPTURE_WORST = $(foreach level,tile cluster,$(foreach session,$(CAPTURE_SESSIONS),$(CAPTURE_WORK)/sta/$(level)/$(session)/worst.tsv))

dft-capture-sta: dft-capture-signoff $(CAPTURE_WORST) dft/capture_report.py
	python3 dft/capture_report.py --sta $(CAPTURE_WORK)/sta --out $(CAPTURE_WORK)

# The planted run copies the cluster's capture session at SS with one arc slowed, and passes only if
# the report then fails on a negative setup slack through that cell. A second copy takes the
# scan-out exception out of the cluster's SDC. The test-mode gates before the ten scan_out ports are
# the only points that func holds constant, so each port must then show up as a capture-only path,
# and an empty list is seen to come from the constraints.
dft-capture-sta-plant: $(CAPTURE_WORST) dft/capture_report.py
	rm -rf $(CAPTURE_WORK)/plant
	mkdir -p $(CAPTURE_WORK)/plant/sta/cluster/capture/SS
	cp -r $(CAPTURE_WORK)/sta/tile $(CAPTURE_WORK)/plant/sta/
	cp -r $(CAPTURE_WORK)/sta/cluster/func $(CAPTURE_WORK)/sta/cluster/capture $(CAPTURE_WORK)/plant/sta/cluster/
	CAPTURE_LEVEL=cluster CAPTURE_MODE=capture CAPTURE_CORNER=SS CAPTURE_RELEASE=$(CAPTURE_RELEASE_cluster) \
	  CAPTURE_OUT=$(CAPTURE_WORK)/plant/sta/cluster/capture/SS CAPTURE_FUNC=$(CAPTURE_WORK)/sta/cluster/func/SS \
	  CAPTURE_PLANT="$(CAPTURE_PLANT)" openroad -no_splash -no_init -threads 1 -exit dft/capture_sta.tcl \
	  > $(CAPTURE_WORK)/plant/sta.log 2>&1 || { tail -n 5 $(CAPTURE_WORK)/plant/sta.log; exit 1; }
	grep -q "^planted" $(CAPTURE_WORK)/plant/sta.log
	! python3 dft/capture_report.py --sta $(CAPTURE_WORK)/plant/sta --out $(CAPTURE_WORK)/plant \
	  > $(CAPTURE_WORK)/plant/report.log 2>&1
	grep "^FAIL cluster capture setup at SS: -" $(CAPTURE_WORK)/plant/report.log
	grep -q "$(word 1,$(CAPTURE_PLANT))/$(word 3,$(CAPTURE_PLANT))" $(CAPTURE_WORK)/plant/sta/cluster/capture/SS/setup.rpt
	@echo "planted slow path: the report fails as it must"
	mkdir -p $(CAPTURE_WORK)/plant/open
	grep -v -F 'set_false_path -to [get_ports {scan_out[*]}]' constraints/cluster_1200/capture.sdc \
	  > $(CAPTURE_WORK)/plant/open/capture.sdc
	! cmp -s constraints/cluster_1200/capture.sdc $(CAPTURE_WORK)/plant/open/capture.sdc
	CAPTURE_LEVEL=cluster CAPTURE_MODE=capture CAPTURE_CORNER=SS CAPTURE_RELEASE=$(CAPTURE_RELEASE_cluster) \
	  CAPTURE_OUT=$(CAPTURE_WORK)/plant/open CAPTURE_FUNC=$(CAPTURE_WORK)/sta/cluster/func/SS \
	  CAPTURE_SDC=$(CAPTURE_WORK)/plant/open/capture.sdc openroad -no_splash -no_init -threads 1 -exit dft/capture_sta.tcl \
	  > $(CAPTURE_WORK)/plant/open/sta.log 2>&1 || { tail -n 5 $(CAPTURE_WORK)/plant/open/sta.log; exit 1; }
	test "$$(grep -c -P '\tscan_out\[\d\]\t' $(CAPTURE_WORK)/plant/open/capture_only_setup.tsv)" = 10
	@echo "scan-out exception taken out: 10 capture-only paths to the scan_out ports, as they must be"
