# the isolation strategies of upf/cluster.upf against the clamp gates of the grade's RTL, and planted
# UPFs that must fail (make upf-clamp-check upf-clamp-check-fault)

UPF_CLAMPS = python3 scripts/upf_clamps.py --rtl $(GRADE_SRC)/rtl

.PHONY: upf-clamp-check upf-clamp-check-fault

upf-clamp-check: $(GRADE_SRC)/patched
	$(UPF_CLAMPS) --upf upf/cluster.upf

# each planted UPF must fail on its own fault and on nothing else; one that cannot be read fails the target
upf-clamp-check-fault: $(GRADE_SRC)/patched
	$(UPF_CLAMPS) --faults tests/cases/upf_clamp_faults.json
