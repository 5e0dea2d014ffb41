BUILD ?= build/mud
FLOW_HOME ?= /opt/orfs/flow
OPENROAD = openroad -no_init -threads 6 -exit

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the platform sets DONT_USE_CELLS itself, so the list is given on make's
# command line. DFFHQx4 has no scan twin and would survive the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/mud/base

.PHONY: synth floorplan place cts route final signoff signoff-run checks ci ci-model ci-xcheck ci-function ci-early ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

# the placement picture is drawn without a display
export QT_QPA_PLATFORM = offscreen

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/reports/3_place_summary.txt $(BUILD)/3_place.png
cts: place $(BUILD)/4_1_cts.odb $(BUILD)/reports/4_cts_floorplan.txt
route: cts $(BUILD)/5_2_route.odb
final: route $(BUILD)/6_final.gds $(BUILD)/mud.lef

# sign-off and the project's own checks on the final database
# the tree, the scan enable's buffers and the hold buffers add about 4 points
# to the placed limit of 57%
FINAL_UTILIZATION = 62
signoff: signoff-run checks

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff-run: final
	signoff run signoff/mud.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# each check is a target of its own, so that make -k runs all of them and
# names every one that fails
CHECKS = check-scan check-xcheck check-mutants check-ports check-utilization check-slvt check-ungated check-power
.PHONY: $(CHECKS)
checks: $(CHECKS)

check-scan: final
	scripts/scan_shift $(BUILD)/6_final.v

check-xcheck:
	scripts/xcheck

# hand-made mutants of the ERRORS clear against the bench, three builds at a
# time; the one listed survivor must pass
check-mutants:
	scripts/hand_mutants mutants/errors_clear $(BUILD)/mutants 3

check-ports: final
	scripts/port_clocks $(BUILD)/6_final.odb $(BUILD)/6_final.spef

check-utilization: final
	scripts/utilization $(BUILD)/6_final.odb $(FINAL_UTILIZATION)

check-slvt: final
	scripts/slvt_share $(BUILD)/6_final.v

check-ungated: final
	scripts/ungated_flops $(BUILD)/6_final.v

check-power: final
	scripts/power_ratio $(BUILD)/6_final.v $(BUILD)/6_final.spef

# the placement picture is not drawn in CI
ci-flow: $(BUILD)/3_3_repair.odb $(BUILD)/reports/3_place_summary.txt
	@echo "$@ starts at $$(date +%T)"
	scripts/check_floorplan.py $(BUILD)
	scripts/slvt_share $(BUILD)/1_synth.v
	scripts/utilization $(BUILD)/3_3_repair.odb
	@echo "$@ ends at $$(date +%T)"

# continuous integration: model tests, the function checks of sign-off and the
# flow through global placement side by side, then the early sign-off run on
# the placed database beside the placement report and the floorplan check.
PYTHON ?= /usr/bin/python3
SIGNOFF_CORES ?= 6
CI_OUT ?= build/ci

ci:
	$(MAKE) -j4 ci-model ci-xcheck ci-gates ci-function ci-flow ci-early

ci-model:
	$(PYTHON) -m pytest -q model

ci-xcheck:
	scripts/xcheck

# goals are left to the whole run: the outline goal needs the die area, which
# no function check measures, and each bench run holds the latency bound itself
ci-function:
	@echo "$@ starts at $$(date +%T)"
	signoff run signoff/mud.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI_OUT)/function
	@echo "$@ ends at $$(date +%T)"

ci-early: $(BUILD)/3_3_repair.odb
	@echo "$@ starts at $$(date +%T)"
	signoff run signoff/mud.toml --early $(BUILD)/3_3_repair.odb --out $(CI_OUT)/early
	@echo "$@ ends at $$(date +%T)"

# the bench's clock gating rules, judged on the RTL with its watcher bound to
# every gate cell. the sign-off bench may not reach into the design, so this
# build of it is the project's own. the long initial process compiles at -O0.
.PHONY: ci-gates
ci-gates:
	@echo "$@ starts at $$(date +%T)"
	rm -rf $(CI_OUT)/gates
	mkdir -p $(CI_OUT)
	verilator --binary -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DGATE_RULES \
	  --top-module mud_tb --Mdir $(CI_OUT)/gates -o bench -MAKEFLAGS OPT_FAST=-O0 \
	  tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x128.v $(RTL) tb/mud_tb.sv > $(CI_OUT)/gates.log 2>&1 \
	  || (tail -20 $(CI_OUT)/gates.log; exit 1)
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | while read -r run; do \
	  log=$(CI_OUT)/gates/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	  $(CI_OUT)/gates/bench $$run +period_ns=1 > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^clock gates: [0-9]* watched' $$log; then \
	    echo "gates $$run: pass"; \
	  else echo "gates $$run: FAIL, see $$log"; grep -m 5 'BENCH FAIL' $$log; exit 1; fi; \
	done
	@echo "$@ ends at $$(date +%T)"

clean-flow:
	rm -rf $(BUILD)

# a stage is redone only when the content of its inputs changes. each stage's
# inputs are hashed into a sum file that is rewritten only when the hashes
# differ, and the stage's output depends on that file and its inputs.
define inputs
$(BUILD)/sums/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call inputs,synth,design.json $(RTL) flow/config.mk flow/synth_keep.tcl))
$(eval $(call inputs,floorplan,$(BUILD)/1_synth.v flow/libraries.tcl flow/floorplan.tcl))
$(eval $(call inputs,pdn,$(BUILD)/2_1_floorplan.odb flow/libraries.tcl flow/pdn.tcl))
$(eval $(call inputs,scan,$(BUILD)/2_2_pdn.odb flow/libraries.tcl flow/scan_swap.tcl))
$(eval $(call inputs,place,$(BUILD)/2_3_scan.odb flow/libraries.tcl flow/place.tcl constraints/mud_func.sdc))
$(eval $(call inputs,stitch,$(BUILD)/3_1_place.odb flow/libraries.tcl flow/scan_common.tcl flow/scan_stitch.tcl))
$(eval $(call inputs,repair,$(BUILD)/3_2_stitch.odb flow/libraries.tcl flow/repair_place.tcl constraints/mud_func.sdc))
$(eval $(call inputs,report,$(BUILD)/3_3_repair.odb flow/libraries.tcl flow/report_place.tcl constraints/mud_func.sdc))
$(eval $(call inputs,image,$(BUILD)/3_3_repair.odb flow/image.tcl))
$(eval $(call inputs,cts,$(BUILD)/3_3_repair.odb flow/corners.tcl flow/figures.tcl flow/branches.tcl flow/cts.tcl flow/port_registers.tcl flow/scan_common.tcl flow/scan_order.tcl constraints/mud_func.sdc))
$(eval $(call inputs,grt,$(BUILD)/4_1_cts.odb flow/corners.tcl flow/figures.tcl flow/scan_common.tcl flow/global_route.tcl constraints/mud_func.sdc))
$(eval $(call inputs,drt,$(BUILD)/5_1_grt.odb flow/corners.tcl flow/detail_route.tcl constraints/mud_func.sdc))
$(eval $(call inputs,spef,$(BUILD)/5_2_route.odb flow/corners.tcl flow/eco_extract.tcl))
$(eval $(call inputs,typical,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef flow/typical_slew.tcl constraints/mud_func.sdc))
$(eval $(call inputs,eco,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(BUILD)/reports/5_2_typical_slew.txt flow/corners.tcl flow/figures.tcl flow/eco.tcl flow/port_registers.tcl flow/scan_common.tcl \
  flow/eco_route/read_wires.tcl flow/eco_route/check.sh flow/functional_eco/route.py flow/functional_eco/read_route.tcl \
  flow/functional_eco/check_route.tcl flow/functional_eco/compare_drc.py flow/functional_eco/route_passes.sh constraints/mud_func.sdc))
$(eval $(call inputs,eco_spef,$(BUILD)/5_3_eco.odb flow/corners.tcl flow/leakage_extract.tcl))
$(eval $(call inputs,patch,$(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.spef flow/corners.tcl flow/figures.tcl flow/leakage.tcl constraints/mud_func.sdc))
$(eval $(call inputs,final,$(BUILD)/5_4_patch.odb flow/corners.tcl flow/figures.tcl flow/final.tcl constraints/mud_func.sdc))
$(eval $(call inputs,gds,$(BUILD)/6_final.def))
$(eval $(call inputs,lef,$(BUILD)/6_final.odb flow/handoff/write_lef.py scripts/check_floorplan.py))

# synthesis
$(BUILD)/1_synth.v: $(BUILD)/sums/synth
	rm -rf $(ORFS_WORK)
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(ORFS_WORK)) DONT_USE_CELLS='$(DONT_USE)' synth > $(BUILD)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/1_synth.log; exit 1)
	cp $(ORFS_WORK)/reports/asap7/mud/base/synth_stat.txt $(BUILD)/reports/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages
$(BUILD)/2_1_floorplan.odb: $(BUILD)/sums/floorplan
	$(call stage,floorplan)

$(BUILD)/2_2_pdn.odb: $(BUILD)/sums/pdn
	$(call stage,pdn)

$(BUILD)/2_3_scan.odb: $(BUILD)/sums/scan
	$(call stage,scan_swap)

$(BUILD)/3_1_place.odb: $(BUILD)/sums/place
	$(call stage,place)

$(BUILD)/3_2_stitch.odb: $(BUILD)/sums/stitch
	$(call stage,scan_stitch)

$(BUILD)/3_3_repair.odb: $(BUILD)/sums/repair
	$(call stage,repair_place)

$(BUILD)/reports/3_place_summary.txt: $(BUILD)/sums/report
	$(call stage,report_place)

$(BUILD)/3_place.png: $(BUILD)/sums/image
	$(call stage,image)

# back end
# the stages that resize or add cells keep to the synthesis list of cells never to use
$(BUILD)/3_3_repair.odb $(BUILD)/4_1_cts.odb $(BUILD)/5_1_grt.odb $(BUILD)/5_2_route.odb $(BUILD)/5_3_eco.odb $(BUILD)/5_4_patch.odb $(BUILD)/6_final.odb: export DONT_USE := $(DONT_USE)

$(BUILD)/4_1_cts.odb: $(BUILD)/sums/cts
	$(call stage,cts)

# the chains are made again at the tree stage, so the floorplan check reads
# them there too, against the final utilization limit
$(BUILD)/reports/4_cts_floorplan.txt: $(BUILD)/4_1_cts.odb scripts/check_floorplan.py
	scripts/check_floorplan.py $(BUILD) $< "" $(FINAL_UTILIZATION) > $@.new || (cat $@.new; rm -f $@.new; exit 1)
	mv $@.new $@

$(BUILD)/5_1_grt.odb: $(BUILD)/sums/grt
	$(call stage,global_route)

$(BUILD)/5_2_route.odb: $(BUILD)/sums/drt
	$(call stage,detail_route)

$(BUILD)/5_2_route.spef: $(BUILD)/sums/spef
	$(call stage,eco_extract)

$(BUILD)/reports/5_2_typical_slew.txt: $(BUILD)/sums/typical
	$(call stage,typical_slew)

$(BUILD)/5_3_eco.odb: $(BUILD)/sums/eco
	$(call stage,eco)

# leakage recovery by threshold swaps, which keep every wire. the stage
# keeps the name of the route patch stage of release 1.0, whose metal
# patch left with that route.
$(BUILD)/5_3_eco.spef: $(BUILD)/sums/eco_spef
	$(call stage,leakage_extract)

$(BUILD)/5_4_patch.odb: $(BUILD)/sums/patch
	$(call stage,leakage)

$(BUILD)/6_final.odb: $(BUILD)/sums/final
	$(call stage,final)

# gds
# streamed from the def by the flow's merge script, with cells as instances
# and the platform's layer map. the ltf buffers have no layout and stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
define stream_gds
	@mkdir -p $(1)/objects
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/objects/klayout.lyt --reference-dir $(abspath $(1)) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=mud -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/gds.log 2>&1 || (tail -20 $(1)/logs/gds.log; rm -f $(1)/6_final.gds; exit 1)
endef

$(BUILD)/6_final.gds: $(BUILD)/sums/gds
	$(call stream_gds,$(BUILD))

$(BUILD)/6_final.def: $(BUILD)/6_final.odb

# hand-off lef, the one the integrator gets, checked against the layout and
# the notch. make handoff copies it and checks each pin's way in.
$(BUILD)/mud.lef: $(BUILD)/sums/lef
	flow/handoff/write_lef.py $(BUILD)/6_final.odb $@
	scripts/check_floorplan.py $(BUILD) $(BUILD)/6_final.odb $@ $(FINAL_UTILIZATION)

define stage
	@mkdir -p $(BUILD)/logs
	BUILD=$(BUILD) $(OPENROAD) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	  || (tail -30 $(BUILD)/logs/$(1).log; exit 1)
endef
include flow/functional_eco/eco.mk
include flow/handoff.mk
