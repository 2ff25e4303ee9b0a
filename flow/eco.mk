# Post-route ECO stage of both levels, outside CI
# Included by flow/backend_top.mk, after both back ends, whose variables these rules use.

.PHONY: eco-stage-bad

# The ECO works in a results folder of its own (FLOW_VARIANT eco) beside the routed one, which it
# never writes, so the stage margin check can still read the layout before any repair after
# routing. Each mode of the level is read in a session of its own, func first, and a mode that
# needs repair starts from the database that the previous one left. A layout that needs nothing
# is copied unchanged, so its final DEF and GDS are those of the route. A changed one is checked
# again in every mode, then goes through the flow's last report and stream steps.
PART_ECO_RESULTS := $(PART_BACK)/results/ihp-sg13g2/cep_part/eco
TOP_ECO_RESULTS := $(TOP_BACK)/results/ihp-sg13g2/cep_top/eco
ECO_TOP_FAST_LIBS = $(PART_FAST_LIBS) $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(VIEWS)/cep_part_fast.lib

# Guards and margins
# On the layouts of R06 this reading gave up to 4 ps more setup slack and 12 ps more hold slack than
# sign-off did, so a slack under 20 ps already counts as a miss. Repair then aims at 50 ps, because
# a repaired net is priced on estimated wires until the next extraction.
ECO_SETUP_GUARD := 0.02
ECO_HOLD_GUARD := 0.02
ECO_SETUP_MARGIN := 0.05
ECO_HOLD_MARGIN := 0.05

# $(call eco_run,LEVEL,ODB,MODE,SLOW_LIBS,FAST_LIBS,OUT) runs flow/eco.tcl on ODB in MODE. The
# capacitance limit that the mode's constraints set on the SRAM read pins stands in for their
# Liberty's, as in sign-off.
eco_run = CEP_ODB=$(2) CEP_MODE=$(3) CEP_SDC=constraints/$(1)_$(3).sdc CEP_SLOW_LIBS='$(4)' CEP_FAST_LIBS='$(5)' \
	CEP_MACRO_PINS="$$(sed -n 's/^set_max_capacitance \([0-9.]*\) \[get_pins \([^ ]*\)\]$$/\2 \1/p' \
	  constraints/$(1)_$(3).sdc)" \
	CEP_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CEP_RC=$(LAYER_PARASITICS_FILE) CEP_TECH_LEF=$(TECH_LEF) \
	CEP_FASTROUTE=flow/cep_part/fastroute.tcl CEP_FILL_CELLS='$(shell sed -n 's/^export FILL_CELLS = //p' flow/$(1)/config.mk)' \
	CEP_SETUP_GUARD=$(ECO_SETUP_GUARD) CEP_HOLD_GUARD=$(ECO_HOLD_GUARD) CEP_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	CEP_HOLD_MARGIN=$(ECO_HOLD_MARGIN) CEP_OUT=$(6) \
	$(PNR) flow/eco.tcl

# $(call eco_stage,LEVEL,RESULTS,ECO_RESULTS,FLOW,SLOW_LIBS,FAST_LIBS,FINAL_DEF,FINAL_GDS)
define eco_stage
	rm -rf $(3) && mkdir -p $(3)
	input=$(2)/6_final.odb; \
	for mode in func shift; do \
	  $(call eco_run,$(1),$$input,$$mode,$(5),$(6),$(3)) > $(3)/$$mode.log 2>&1 \
	    || { tail -20 $(3)/$$mode.log; exit 1; }; \
	  grep -h "^eco $$mode: \(no change\|changed\)" $(3)/$$mode.log | tee -a $(3)/eco.txt; \
	  [ -f $(3)/$$mode.odb ] && input=$(3)/$$mode.odb; \
	done; \
	if [ $$input = $(2)/6_final.odb ]; then \
	  cp $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.gds $(3)/; \
	else \
	  for mode in func shift; do \
	    CEP_CHECK_ONLY=1 $(call eco_run,$(1),$$input,$$mode,$(5),$(6),$(3)/check) > $(3)/check_$$mode.log 2>&1 \
	      || { tail -20 $(3)/check_$$mode.log; exit 1; }; \
	    grep -h "^eco $$mode: final check" $(3)/check_$$mode.log | tee -a $(3)/eco.txt; \
	  done; \
	  cp $$input $(3)/6_1_fill.odb && cp $(2)/6_1_fill.sdc $(3)/6_1_fill.sdc \
	    && $(4) FLOW_VARIANT=eco do-6_report do-gds > $(3)/finish.log 2>&1 || { tail -20 $(3)/finish.log; exit 1; }; \
	fi
	cp $(3)/6_final.def $(7)
	cp $(3)/6_final.gds $(8)
endef

$(PART_FINAL_GDS): $(PART_BACK_RESULTS)/6_final.gds flow/eco.mk flow/eco.tcl flow/eco_route.tcl \
                   constraints/cep_part_shift.sdc
	$(call eco_stage,cep_part,$(PART_BACK_RESULTS),$(PART_ECO_RESULTS),$(PART_BACK_FLOW),$(PART_LIBS),\
	  $(PART_FAST_LIBS),$(PART_FINAL_DEF),$@)

$(TOP_FINAL_GDS): $(TOP_BACK_RESULTS)/6_final.gds $(PART_VIEWS) flow/eco.mk flow/eco.tcl flow/eco_route.tcl \
                  constraints/cep_top_shift.sdc
	$(call eco_stage,cep_top,$(TOP_BACK_RESULTS),$(TOP_ECO_RESULTS),$(TOP_BACK_FLOW),\
	  $(TOP_LIBS) $(VIEWS)/cep_part_slow.lib,$(ECO_TOP_FAST_LIBS),$(TOP_FINAL_DEF),$@)

# $(call eco_unchanged,ECO_RESULTS,CHECK) stops CHECK, as not run, where the ECO stage changed the
# routed layout, because sign-off then timed the layout after the ECO.
eco_unchanged = if [ -f $(1)/eco.txt ] && grep -q "^eco [a-z]*: changed" $(1)/eco.txt; then \
	  echo "$(2) NOT RUN: the ECO stage changed the routed layout ($(1)/eco.txt), so sign-off timed the layout \
	after the ECO, not the routed one before any repair"; exit 1; \
	elif [ -f $(1)/eco.txt ]; then echo "the ECO stage changed nothing ($(1)/eco.txt)"; fi

# Bad input: a routed copy of the partition without its delay cells (those in front of its SRAMs'
# data inputs among them), with up to eight buffers of a long setup path made delay cells and one
# fan-out buffer taken out (scripts/eco_break.tcl). It goes through the whole stage in a work folder
# of its own. The ECO must read the setup, hold and fan-out misses in func, mend hold and fan-out with
# changes of their own in the table and change every slowed cell, route the edit without a
# violation, pass its final check in both modes and stream a GDS. The stage margin check must then
# refuse the changed layout as not run. The slowed cells may go back in the stage's first, electrical
# step, so their changes are found by name rather than by reason.
ECO_BAD := $(BUILD)/extras/checks/eco_stage_bad
ECO_BAD_RESULTS := $(ECO_BAD)/work/results/ihp-sg13g2/cep_part

eco-stage-bad:
	test -f $(PART_BACK_RESULTS)/6_final.odb || { echo "ECO STAGE NOT RUN: no routed partition"; exit 1; }
	rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD_RESULTS)/base
	CEP_ODB=$(PART_BACK_RESULTS)/6_final.odb CEP_SDC=constraints/cep_part_func.sdc CEP_SLOW_LIBS='$(PART_LIBS)' \
	  CEP_FAST_LIBS='$(PART_FAST_LIBS)' CEP_RC=$(LAYER_PARASITICS_FILE) CEP_FASTROUTE=flow/cep_part/fastroute.tcl \
	  CEP_FILL_CELLS='$(shell sed -n 's/^export FILL_CELLS = //p' flow/cep_part/config.mk)' CEP_OUT=$(ECO_BAD) \
	  $(PNR) scripts/eco_break.tcl > $(ECO_BAD)/break.log 2>&1 || { tail -20 $(ECO_BAD)/break.log; exit 1; }
	grep "^eco break" $(ECO_BAD)/break.log
	cp $(ECO_BAD)/broken.odb $(ECO_BAD_RESULTS)/base/6_final.odb
	cp $(PART_BACK_RESULTS)/6_1_fill.sdc $(ECO_BAD_RESULTS)/base/
	$(call eco_stage,cep_part,$(ECO_BAD_RESULTS)/base,$(ECO_BAD_RESULTS)/eco,$(PART_BACK_FLOW) WORK_HOME=$(ECO_BAD)/work,\
	  $(PART_LIBS),$(PART_FAST_LIBS),$(ECO_BAD)/final.def,$(ECO_BAD)/final.gds)
	grep -q "^eco func: read setup -[0-9.]* ns (slow) .*, hold -[0-9.]* ns (slow) -[0-9.]* ns (fast), .* [1-9][0-9]* fan-out" \
	  $(ECO_BAD_RESULTS)/eco/func.log || { echo "the broken copy was not read as missing setup, hold and fan-out"; exit 1; }
	grep -q "^eco func: changed, .*; after: .* 0 slew, 0 capacitance and 0 fan-out violations; 0 router and 0 antenna violations" \
	  $(ECO_BAD_RESULTS)/eco/eco.txt || { echo "the ECO left a limit or a router violation"; exit 1; }
	for reason in hold fan-out; do \
	  awk -F'\t' -v reason=$$reason '$$6 ~ reason { found = 1 } END { exit !found }' $(ECO_BAD_RESULTS)/eco/func.changes.tsv \
	    || { echo "no $$reason change in $(ECO_BAD_RESULTS)/eco/func.changes.tsv"; exit 1; }; \
	done
	slowed=$$(sed -n 's/^eco break: [0-9]* buffers on one of the worst setup paths made delay cells: //p' $(ECO_BAD)/break.log \
	  | tr -d ','); test -n "$$slowed" || { echo "no slowed cells in $(ECO_BAD)/break.log"; exit 1; }; \
	for cell in $$slowed; do \
	  awk -F'\t' -v cell=$$cell '$$3 == cell { found = 1 } END { exit !found }' $(ECO_BAD_RESULTS)/eco/func.changes.tsv \
	    || { echo "the slowed cell $$cell has no change in $(ECO_BAD_RESULTS)/eco/func.changes.tsv"; exit 1; }; \
	done
	[ $$(grep -c "^eco [a-z]*: final check passed" $(ECO_BAD_RESULTS)/eco/eco.txt) -eq 2 ] && test -s $(ECO_BAD)/final.gds
	( $(call eco_unchanged,$(ECO_BAD_RESULTS)/eco,STAGE ENDPOINTS) ) > $(ECO_BAD)/guard.log; status=$$?; \
	  cat $(ECO_BAD)/guard.log; [ $$status -ne 0 ] && grep -q "^STAGE ENDPOINTS NOT RUN: the ECO stage changed" $(ECO_BAD)/guard.log
	echo "eco stage: setup, hold and fan-out misses of the broken partition mended by $$(($$(wc -l \
	  < $(ECO_BAD_RESULTS)/eco/func.changes.tsv) - 1)) changes, routed with no violation; the stage check refused the result"
