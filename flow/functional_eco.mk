# Release 1.1: the short-packet counter as a functional ECO on the routed 1.0 top, outside CI
# Included by the Makefile after both back ends, whose variables these rules use.

.PHONY: eco-source eco-patch-bad eco-synth eco-top eco-top-bad

ECO := $(BUILD)/cep_eco
ECO_PATCH := eco/release_1_1.patch
ECO_SOURCE := $(ECO)/source
ECO_TOP_RTL = $(addprefix $(ECO_SOURCE)/,$(call design_files,designs/cep_top.json))

# Patched copy
# The released RTL, testbenches and reference model stay as they are, so that the 1.0 layouts
# rebuild exactly. The patch is applied to a copy without any fuzz, so a patch that no longer
# fits its files stops the build.
ECO_PATCHED := rtl tb model
eco_patch = rm -rf $(2) && mkdir -p $(2) && cp -r $(ECO_PATCHED) $(2)/ \
	&& patch -d $(2) -p1 -F0 -N --batch --no-backup-if-mismatch < $(1) > $(2).log 2>&1 \
	|| { cat $(2).log; echo "ECO PATCH FAILED: $(1) does not apply to this checkout"; exit 1; }

$(ECO_SOURCE)/.patched: $(ECO_PATCH) $(shell git ls-files $(ECO_PATCHED) 2>/dev/null)
	$(call eco_patch,$(ECO_PATCH),$(ECO_SOURCE))
	grep -c "^patching file" $(ECO_SOURCE).log | xargs echo "ECO patch: files patched:"
	touch $@

eco-source: $(ECO_SOURCE)/.patched

# Bad input: the patch with one context line of the dispatcher changed, as after an edit of the
# released RTL, must stop the build.
ECO_PATCH_BAD := $(BUILD)/extras/checks/eco_patch_bad

eco-patch-bad:
	rm -rf $(ECO_PATCH_BAD) && mkdir -p $(ECO_PATCH_BAD)
	sed '0,/^ .*path_label,$$/s/path_label,$$/path_labels,/' $(ECO_PATCH) > $(ECO_PATCH_BAD)/stale.patch
	! cmp -s $(ECO_PATCH) $(ECO_PATCH_BAD)/stale.patch || { echo "the stale patch equals the patch"; exit 1; }
	( $(call eco_patch,$(ECO_PATCH_BAD)/stale.patch,$(ECO_PATCH_BAD)/source) ) > $(ECO_PATCH_BAD)/run.log 2>&1; \
	  status=$$?; tail -n 3 $(ECO_PATCH_BAD)/run.log; [ $$status -ne 0 ] \
	  && grep -q "^ECO PATCH FAILED: .*stale.patch does not apply to this checkout" $(ECO_PATCH_BAD)/run.log

# Synthesis of the patched top
# The settings are those of the 1.0 top. The new counter gets no clock gate, so its flops can hang
# on a clock leaf of the routed tree with their enable as a multiplexer in front of D.
ECO_SYNTH := $(ECO)/synth
ECO_UNGATED := u_regs.short_count

$(ECO_SYNTH)/synth.v: $(ECO_SOURCE)/.patched constraints/cep_top_func.sdc tools/synth.tcl $(KIT)/kit.mk
	$(call synthesize,cep_top,$(ECO_SYNTH),constraints/cep_top_func.sdc,$(TOP_LIBS),$(ECO_TOP_RTL),rst_n presetn,cep_part,$(ECO_UNGATED))
	tclsh tools/cell_count.tcl $(ECO_SYNTH)/cells.txt | tee $(ECO_SYNTH)/count.txt

eco-synth: $(ECO_SYNTH)/synth.v

# Work folders
# The stage works on copies under $(ECO), and the flow's last steps run in a work folder of their
# own, so that the 1.0 folders are only read.
ECO_REAL := $(REAL_BUILD)/cep_eco
ECO_START := $(TOP_ECO_RESULTS)/6_final.odb
ECO_WORK := $(ECO)/work
ECO_WORK_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/cep_top/base
ECO_STAGE_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/cep_top/eco
ECO_FLOW = $(TOP_BACK_FLOW) WORK_HOME=$(ECO_WORK)
ECO_LEFS := $(CELL_LEF) $(SRAM_64_LEF) $(VIEWS)/cep_part.lef
ECO_COMPARE_LIBS := $(STD_SLOW_LIB) $(SRAM_64_SLOW_LIB) $(VIEWS)/cep_part_slow.lib
ECO_FINAL_DEF := $(ECO)/final.def
ECO_FINAL_GDS := $(ECO)/final.gds

# The 1.0 layouts that the ECO starts from, by the leading digits of their final DEFs' SHA-256
ECO_PART_DEF_SHA := 96038f5c1c97
ECO_TOP_DEF_SHA := a6deeed1f770

# New cells are named with this prefix, and the new flops join this chain.
ECO_PREFIX := eco_r11_
ECO_CHAIN := 18
ECO_LEAF_REACH := 60

# Goals of the ECO's sign-off configuration
ECO_MAX_ADDED := 400
ECO_MAX_REROUTED := 1500

# Guard
# $(call eco_guard,FILE DIGITS ...) stops unless the SHA-256 of each FILE starts with its DIGITS.
eco_guard = set -- $(1); while [ $$\# -ge 2 ]; do \
	  sum=$$(sha256sum < $$1 | cut -d' ' -f1); \
	  case $$sum in $$2*) ;; *) echo "ECO STOPPED: $$1 has SHA-256 $$(echo $$sum | cut -c1-12)..., not that of the released layout ($$2...)"; exit 1;; esac; \
	  shift 2; \
	done

$(ECO)/start.odb: $(PART_FINAL_DEF) $(TOP_FINAL_DEF) $(ECO_START)
	$(call eco_guard,$(PART_FINAL_DEF) $(ECO_PART_DEF_SHA) $(TOP_FINAL_DEF) $(ECO_TOP_DEF_SHA))
	mkdir -p $(ECO)
	cp $(ECO_START) $@

# Registers that differ
# The routed netlist gets the new registers, inert, so that the comparison pairs them by name and
# lists every register that reads them.
ECO_COMPARE := $(ECO_REAL)/compare

$(ECO)/changed.txt: $(ECO)/start.odb $(ECO_SYNTH)/synth.v flow/cep_eco/netlists.tcl flow/cep_eco/cones.py \
                    tools/eco_diff_job.tcl tools/eco_diff_report.py
	rm -rf $(ECO_COMPARE) && mkdir -p $(ECO_COMPARE)/inputs
	CEP_NETLIST=$(ECO_SYNTH)/synth.v CEP_LEFS='$(TECH_LEF) $(ECO_LEFS)' CEP_OUT=$(ECO_COMPARE)/inputs/golden.v \
	  $(PNR) flow/cep_eco/netlists.tcl > $(ECO_COMPARE)/golden.log 2>&1 || { tail -20 $(ECO_COMPARE)/golden.log; exit 1; }
	CEP_ODB=$(ECO)/start.odb CEP_OUT=$(ECO_COMPARE)/routed.v \
	  $(PNR) flow/cep_eco/netlists.tcl > $(ECO_COMPARE)/routed.log 2>&1 || { tail -20 $(ECO_COMPARE)/routed.log; exit 1; }
	$(PYTHON) flow/cep_eco/cones.py new-registers $(ECO_COMPARE)/inputs/golden.v $(ECO_COMPARE)/routed.v \
	  $(ECO)/new_registers.txt
	CEP_ODB=$(ECO)/start.odb CEP_ADD_REGISTERS=$(ECO)/new_registers.txt CEP_OUT=$(ECO_COMPARE)/inputs/candidate.v \
	  $(PNR) flow/cep_eco/netlists.tcl > $(ECO_COMPARE)/candidate.log 2>&1 || { tail -20 $(ECO_COMPARE)/candidate.log; exit 1; }
	$(call eco_compare,$(ECO_COMPARE),$(ECO_COMPARE_LIBS),clk pclk)
	$(ECO_DIFF_REPORT) $(ECO_COMPARE)/report.json $$(cat $(ECO_COMPARE)/exit.txt) $(ECO)/new_registers.txt $@.tmp
	mv $@.tmp $@

# Cones to copy
$(ECO)/cones.txt: $(ECO)/changed.txt
	$(PYTHON) flow/cep_eco/cones.py cones $(ECO_COMPARE)/inputs/golden.v $(ECO_COMPARE)/routed.v $< $@.tmp \
	  --lef $(ECO_LEFS)
	mv $@.tmp $@

# Edit, placement and route
# The stage's own chain record replaces the 1.0 stitch log for the scan check.
$(ECO_WORK_RESULTS)/6_1_fill.odb: $(ECO)/cones.txt flow/cep_eco/edit.tcl flow/eco_route.tcl \
                                  flow/cep_part/fastroute.tcl flow/cep_top/fastroute.tcl
	rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK_RESULTS)
	CEP_ODB=$(ECO)/start.odb CEP_CONES=$(ECO)/cones.txt CEP_PREFIX=$(ECO_PREFIX) \
	  CEP_FASTROUTE='flow/cep_part/fastroute.tcl flow/cep_top/fastroute.tcl' \
	  CEP_FILL_CELLS='$(shell sed -n 's/^export FILL_CELLS = //p' flow/cep_top/config.mk)' \
	  CEP_CLOCK_BUFFERS='$(CTS_BUF_LIST)' CEP_LEAF_REACH=$(ECO_LEAF_REACH) CEP_SCAN_CHAIN=$(ECO_CHAIN) \
	  CEP_STITCH_LOG=$(TOP_BACK_LOGS)/3_3_place_gp.log CEP_OUT=$(ECO) CEP_RESULTS=$(ECO_WORK_RESULTS) \
	  $(PNR) flow/cep_eco/edit.tcl > $(ECO)/edit.log 2>&1 || { grep -h "^ECO EDIT FAILED" $(ECO)/edit.log || tail -20 $(ECO)/edit.log; exit 1; }
	grep -h "^eco edit:" $(ECO)/edit.log
	cp $(TOP_BACK_RESULTS)/6_1_fill.sdc $(ECO_WORK_RESULTS)/

# Check of the edit
# The edited database, before any repair, must equal the new netlist register by register.
ECO_CHECK := $(ECO_REAL)/check

$(ECO)/check.txt: $(ECO_WORK_RESULTS)/6_1_fill.odb
	rm -rf $(ECO_CHECK) && mkdir -p $(ECO_CHECK)/inputs
	cp $(ECO_COMPARE)/inputs/golden.v $(ECO_CHECK)/inputs/
	CEP_ODB=$< CEP_OUT=$(ECO_CHECK)/inputs/candidate.v \
	  $(PNR) flow/cep_eco/netlists.tcl > $(ECO_CHECK)/netlist.log 2>&1 || { tail -20 $(ECO_CHECK)/netlist.log; exit 1; }
	$(call eco_compare,$(ECO_CHECK),$(ECO_COMPARE_LIBS),clk pclk)
	$(ECO_DIFF_REPORT) --equal $(ECO_CHECK)/report.json $$(cat $(ECO_CHECK)/exit.txt) | tee $@.tmp
	mv $@.tmp $@

# Last steps of the flow, then the post-route stage at both corners in both modes
$(ECO_FINAL_GDS): $(ECO)/check.txt $(PART_FINAL_GDS) flow/eco.mk flow/eco.tcl flow/cep_eco/release.tcl \
                  constraints/cep_top_shift.sdc
	rm -f $(ECO_WORK_RESULTS)/6_final.*
	$(ECO_FLOW) do-6_report do-gds > $(ECO)/finish.log 2>&1 || { tail -20 $(ECO)/finish.log; exit 1; }
	$(call eco_stage,cep_top,$(ECO_WORK_RESULTS),$(ECO_STAGE_RESULTS),$(ECO_FLOW),\
	  $(TOP_LIBS) $(VIEWS)/cep_part_slow.lib,$(ECO_TOP_FAST_LIBS),$(ECO_FINAL_DEF),$@)
	cp $(ECO_STAGE_RESULTS)/6_final.odb $(ECO)/final.odb
	CEP_ODB=$(ECO)/final.odb $(PNR) flow/cep_eco/release.tcl > $(ECO)/release.log 2>&1 \
	  || { tail -20 $(ECO)/release.log; exit 1; }
	grep -h "^eco release:" $(ECO)/release.log

# Scan chains of the result against the stage's own chain record
ECO_SCAN := $(ECO)/scan

$(ECO_SCAN)/chains.txt: $(ECO_FINAL_GDS) $(SCAN_PART)/chains.txt scripts/scan_chains.tcl
	$(call scan_chains,$(ECO)/final.odb,$(ECO_SCAN),20,clk pclk,rst_n presetn,$(ECO)/scan_stitch.log,\
	  $(SCAN_PART)/chains.txt)

# Figures against the ECO's goals, and the configuration's [frozen] exceptions against the table
# of changes, since that list is kept by hand
ECO_CONFIG := signoff/cep_top_eco.toml

eco-top: $(ECO_SCAN)/chains.txt
	grep -h "^eco edit:" $(ECO)/edit.log
	cat $(ECO)/check.txt
	grep -h "^eco [a-z]*:" $(TOP_ECO_RESULTS)/func.log $(TOP_ECO_RESULTS)/shift.log | sed 's/^/1.0 /'
	cat $(ECO_STAGE_RESULTS)/eco.txt
	cat $(ECO_SCAN)/chains.txt
	$(PYTHON) flow/cep_eco/figures.py $(TOP_FINAL_DEF) $(ECO_FINAL_DEF) --edit-log $(ECO)/edit.log \
	  --stage-logs $(wildcard $(ECO_STAGE_RESULTS)/func.log $(ECO_STAGE_RESULTS)/shift.log) \
	  --max-added $(ECO_MAX_ADDED) --max-rerouted $(ECO_MAX_REROUTED)
	$(PYTHON) flow/cep_eco/frozen_list.py $(ECO)/changes.tsv $(ECO_CONFIG)

# Bad input: the exceptions with one removed gate left out and one unchanged cell added must stop
# the comparison.
ECO_FROZEN_BAD := $(BUILD)/extras/checks/eco_frozen_bad

.PHONY: eco-frozen-bad
eco-frozen-bad:
	test -f $(ECO)/changes.tsv || { echo "FROZEN LIST NOT RUN: no table of changes, run make eco-top"; exit 1; }
	rm -rf $(ECO_FROZEN_BAD) && mkdir -p $(ECO_FROZEN_BAD)
	sed -e 's/"_24479_", //' -e 's/"_28584_", /"_28584_", "_28585_", /' $(ECO_CONFIG) > $(ECO_FROZEN_BAD)/altered.toml
	$(PYTHON) flow/cep_eco/frozen_list.py $(ECO)/changes.tsv $(ECO_FROZEN_BAD)/altered.toml \
	  > $(ECO_FROZEN_BAD)/run.log; status=$$?; cat $(ECO_FROZEN_BAD)/run.log; [ $$status -ne 0 ] \
	  && grep -q "^changed but not excepted: _24479_$$" $(ECO_FROZEN_BAD)/run.log \
	  && grep -q "^excepted but not changed: _28585_$$" $(ECO_FROZEN_BAD)/run.log \
	  && tail -n 1 $(ECO_FROZEN_BAD)/run.log | grep -q "^ECO STOPPED: "

# Bad inputs: the partition's 1.0 DEF given as the top's must stop the guard, and the reader of the
# comparison must refuse an undecided point and a report read the wrong way round.
ECO_BAD_INPUTS := $(BUILD)/extras/checks/eco_functional_bad

eco-top-bad: $(ECO)/check.txt
	rm -rf $(ECO_BAD_INPUTS) && mkdir -p $(ECO_BAD_INPUTS)
	( $(call eco_guard,$(PART_FINAL_DEF) $(ECO_PART_DEF_SHA) $(PART_FINAL_DEF) $(ECO_TOP_DEF_SHA)) ) \
	  > $(ECO_BAD_INPUTS)/guard.log 2>&1; status=$$?; cat $(ECO_BAD_INPUTS)/guard.log; [ $$status -ne 0 ] \
	  && grep -q "^ECO STOPPED: $(PART_FINAL_DEF) has SHA-256 $(ECO_PART_DEF_SHA)..., not that of the released layout ($(ECO_TOP_DEF_SHA)...)" \
	    $(ECO_BAD_INPUTS)/guard.log
	$(call eco_compare_bad,$(ECO_COMPARE),$(ECO_CHECK),$(ECO)/new_registers.txt,$(ECO_BAD_INPUTS))
	echo "eco bad inputs: the guard and the comparison's reader refused all four"

# Sign-off of the ECO
# Like the top's, it reads the partition's own sign-off run. A group that failed is run again alone
# with 'make signoff-group-eco GROUP=name', into a folder of its own.
ECO_SIGNOFF := $(BUILD)/signoff/cep_top-eco

.PHONY: signoff-eco signoff-group-eco

signoff-eco: $(ECO_SCAN)/chains.txt
	signoff run signoff/cep_top_eco.toml --out $(ECO_SIGNOFF)

signoff-group-eco: $(ECO_SCAN)/chains.txt
	signoff run signoff/cep_top_eco.toml --only $(GROUP) --out $(ECO_SIGNOFF)-$(GROUP)

# Sign-off of the ECO layout at 133 MHz, which reads the partition's run at that grade
.PHONY: signoff-eco-133
signoff-eco-133: $(ECO_SCAN)/chains.txt
	signoff run signoff/cep_top_eco_133.toml --out $(BUILD)/signoff/cep_top-eco-133

# Release 1.2
# Both grades sign off on the 1.1 layout as it stands ("Titlis-CEP plan", section "Release 1.2: a
# 133 MHz grade from the same layout"), so release 1.2 has no layout stage of its own: its top is
# the ECO's final DEF, known by its hash, and its partition that of 1.0.
ECO_DEF_SHA := 736c824872b3

.PHONY: release-1-2
release-1-2: $(ECO_SCAN)/chains.txt
	$(call eco_guard,$(PART_FINAL_DEF) $(ECO_PART_DEF_SHA) $(ECO_FINAL_DEF) $(ECO_DEF_SHA))
	echo "release 1.2: the partition of 1.0 ($(ECO_PART_DEF_SHA)) and the top of 1.1 ($(ECO_DEF_SHA)), signed off at both grades"

# Picture of the ECO: the routed top with the cells that the ECO added, those in its DEF but not in
# the 1.0 DEF (fill aside), highlighted. The picture needs the viewer, so it runs with -gui offscreen.
.PHONY: eco-picture

eco-picture: $(ECO_SCAN)/chains.txt flow/cep_eco/picture.tcl
	awk '/^COMPONENTS/ { c = 1; next } /^END COMPONENTS/ { c = 0 } c && $$1 == "-" { print $$2, $$3 }' \
	  $(TOP_FINAL_DEF) | sort > $(ECO)/cells_1_0.txt
	awk '/^COMPONENTS/ { c = 1; next } /^END COMPONENTS/ { c = 0 } c && $$1 == "-" { print $$2, $$3 }' \
	  $(ECO_FINAL_DEF) | sort > $(ECO)/cells_1_1.txt
	comm -13 $(ECO)/cells_1_0.txt $(ECO)/cells_1_1.txt | grep -v " sg13g2_fill_" | cut -d' ' -f1 > $(ECO)/added_cells.txt
	rm -f $(ECO)/eco_added.png $(ECO)/eco_added_800.png
	echo "source flow/cep_eco/picture.tcl; exit" > $(ECO)/picture_run.tcl
	QT_QPA_PLATFORM=offscreen CEP_LEFS='$(TOP_LEFS)' CEP_DEF=$(ECO_FINAL_DEF) CEP_CELLS=$(ECO)/added_cells.txt \
	  CEP_OUT=$(ECO)/eco_added.png openroad -no_splash -gui -threads $(THREADS) $(ECO)/picture_run.tcl \
	  > $(ECO)/picture.log 2>&1; grep "^eco picture\|^ECO PICTURE" $(ECO)/picture.log; test -s $(ECO)/eco_added.png
	convert $(ECO)/eco_added.png -resize 800x $(ECO)/eco_added_800.png
