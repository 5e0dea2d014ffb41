# notch pin order
# the order on the notch edges is an input of the floorplan stage
$(eval $(call inputs,notch_pins,flow/notch_pins.csv))
$(BUILD)/2_1_floorplan.odb: $(BUILD)/sums/notch_pins

# hand-off views
# taken from the final database as it stands, so make final comes first. the
# final files are hashed in the recipe rather than named as prerequisites, so
# that a hand-off never starts a rebuild of the flow.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_OPENROAD = openroad -no_init -threads 4 -exit
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
HANDOFF_VIEWS = $(HANDOFF)/mud.gds $(HANDOFF)/mud.lef $(HANDOFF)/mud.v $(HANDOFF)/mud_ss.spef $(HANDOFF)/mud_ff.spef \
  $(HANDOFF)/mud_func.sdc $(HANDOFF)/mud_shift.sdc $(HANDOFF)/mud_ss.lib $(HANDOFF)/mud_ff.lib

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF)/reports/readback.log $(HANDOFF)/reports/compare.txt $(HANDOFF)/abutment/result.txt

$(HANDOFF)/sums: FORCE
	@mkdir -p $(HANDOFF)/reports
	@sha256sum $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.v $(BUILD)/6_final.gds $(BUILD)/mud.lef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/mud.gds: $(HANDOFF)/sums
	cp $(BUILD)/6_final.gds $@

$(HANDOFF)/mud.v: $(HANDOFF)/sums
	cp $(BUILD)/6_final.v $@

# asap7 has one set of extraction rules, so both corners read the same parasitics
$(HANDOFF)/mud_ss.spef $(HANDOFF)/mud_ff.spef: $(HANDOFF)/sums
	cp $(BUILD)/6_final.spef $@

# the final stage's lef, written by flow/handoff/write_lef.py
$(HANDOFF)/mud.lef: $(HANDOFF)/sums flow/handoff/check_lef.py
	cp $(BUILD)/mud.lef $@
	flow/handoff/check_lef.py $(BUILD)/6_final.odb $(TECH_LEF) $@ > $(HANDOFF)/reports/check_lef.log 2>&1 \
	  || (grep -E "^(FAIL|check_lef)" $(HANDOFF)/reports/check_lef.log; exit 1)

# one session for each corner
$(HANDOFF)/mud_%.lib: $(HANDOFF)/sums flow/handoff/timing_model.tcl constraints/mud_func.sdc
	BUILD=$(BUILD) HANDOFF=$(HANDOFF) PROCESS=$(if $(filter ss,$*),SS,FF) \
	  $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl > $(HANDOFF)/reports/model_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF)/reports/model_$*.log; exit 1)

$(HANDOFF)/mud_%.sdc: $(HANDOFF)/sums flow/handoff/write_sdc.tcl constraints/mud_%.sdc flow/corners.tcl
	BUILD=$(BUILD) HANDOFF=$(HANDOFF) MODE=$* $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl > $(HANDOFF)/reports/sdc_$*.log 2>&1 \
	  || (tail -20 $(HANDOFF)/reports/sdc_$*.log; exit 1)

$(HANDOFF)/reports/mud_top.v: $(HANDOFF)/mud.v flow/handoff/wrapper.py
	$(PYTHON) flow/handoff/wrapper.py $< $@

# each view read once by the tool that takes it
$(HANDOFF)/reports/readback.log: $(HANDOFF_VIEWS) $(HANDOFF)/reports/mud_top.v flow/handoff/readback.tcl \
  flow/handoff/readback_netlist.tcl flow/handoff/read_gds.py
	HANDOFF=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/readback.tcl > $@.views 2>&1 || (tail -20 $@.views; exit 1)
	HANDOFF=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/readback_netlist.tcl > $@.netlist 2>&1 || (tail -20 $@.netlist; exit 1)
	$(or $(PYTHON_EXE),$(error PYTHON_EXE must name the Python that has the klayout module)) flow/handoff/read_gds.py $(HANDOFF)/mud.gds $(HANDOFF)/mud.lef > $@.gds 2>&1 || (cat $@.gds; exit 1)
	grep -h -E "^(readback|read_gds):" $@.views $@.netlist $@.gds > $@
	cat $@

# models against the flat block on port paths of each interface
$(HANDOFF)/reports/compare.txt: $(HANDOFF)/mud.v $(HANDOFF)/mud_ss.spef $(HANDOFF)/mud_ff.spef $(HANDOFF)/mud_ss.lib \
  $(HANDOFF)/mud_ff.lib $(HANDOFF)/reports/mud_top.v flow/handoff/compare.tcl flow/handoff/compare.py
	for process in SS FF; do for view in flat model; do \
	  HANDOFF=$(HANDOFF) PROCESS=$$process VIEW=$$view sta -no_init -threads 4 -exit flow/handoff/compare.tcl \
	    > $(HANDOFF)/reports/compare_$${view}_$$process.log 2>&1 || { tail -20 $(HANDOFF)/reports/compare_$${view}_$$process.log; exit 1; }; \
	done; done
	$(PYTHON) flow/handoff/compare.py $(HANDOFF)/reports > $@ || (cat $@; exit 1)
	cat $@

# abutment trial
# the hand-off lef beside a stand-in of the fft, routed on M1 to M7
$(HANDOFF)/abutment/result.txt: $(HANDOFF)/mud.lef flow/notch_pins.csv flow/handoff/abutment.py flow/handoff/abutment.tcl \
  flow/handoff/check_routes.py
	@mkdir -p $(@D)
	sha256sum $(HANDOFF)/mud.lef > $(@D)/block_lef.sha256
	$(PYTHON) flow/handoff/abutment.py $(TECH_LEF) $(HANDOFF)/mud.lef flow/notch_pins.csv $(@D)
	TRIAL=$(@D) BLOCK_LEF=$(HANDOFF)/mud.lef $(HANDOFF_OPENROAD) flow/handoff/abutment.tcl > $(@D)/trial.log 2>&1 \
	  || (grep -E "ERROR|Error" $(@D)/trial.log | head; exit 1)
	flow/handoff/check_routes.py $(@D)
	sha256sum -c $(@D)/block_lef.sha256
