# Checks run on every landing: bench and sign-off's early checks, and the
# partition's flow through placement with the floorplan check

SIGNOFF_JOBS ?= 4

.PHONY: ci ci-function ci-port-flow ci-early-port ci-early-top model bench

ci: ci-function ci-port-flow ci-early-port ci-early-top check-floorplan check-floorplan-cases
	@echo "ci: 6 passed, 0 failed"

ci-function:
	signoff run signoff/ccm_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-function

ci-port-flow: $(P)/3_place.odb

ci-early-port: $(P)/3_place.odb
	signoff run signoff/ccm_port.toml --early $(P)/3_place.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early-port

ci-early-top: $(T)/1_synth.v
	signoff run signoff/ccm_top.toml --early $(T)/1_synth.v -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-early-top

bench:
	tb/run_bench.sh

include model/model.mk
