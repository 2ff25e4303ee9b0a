# Mutants of the release 1.1 lines, caught by the top testbench
# Sign-off's mutants are a random draw over the whole RTL, which need not land in the short-packet
# counter's lines, so these six are run on their own.

.PHONY: mutants-1-1 mutants-1-1-bad

ECO_MUTANTS := $(BUILD)/mutants_1_1
ECO_BENCH = $(shell $(PYTHON) -c \
	'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/cep_top.json)

# Mutants
# Each one is a single line under rtl/, given by its file, its line
# number, the text on that line, the mutated text, the run of the testbench that must catch it and a
# piece of that run's error message.
ECO_MUTANT_NAMES := saturation read-clear short-decision address-decode error-flag unknown-whole

eco_saturation_file := cep_regs.sv
eco_saturation_line := 126
eco_saturation_old := end else if (short_drop && short_count != 16'hFFFF) begin
eco_saturation_new := end else if (short_drop) begin
eco_saturation_test := drops
eco_saturation_message := SHORT_PACKETS after 65,536 short packets: register 010 reads

eco_read-clear_file := cep_regs.sv
eco_read-clear_line := 125
eco_read-clear_old := short_count <= {15'd0, short_drop};
eco_read-clear_new := short_count <= 16'd0;
eco_read-clear_test := drops
eco_read-clear_message := reads during 2500 drops add up to

eco_short-decision_file := cep_dispatch.sv
eco_short-decision_line := 260
eco_short-decision_old := short_drop <= target_valid && !accept && !(target_whole && !target_hit);
eco_short-decision_new := short_drop <= target_valid && !accept;
eco_short-decision_test := txptr
eco_short-decision_message := SHORT_PACKETS after packets with whole labels: register 010 reads

eco_address-decode_file := cep_regs.sv
eco_address-decode_line := 82
eco_address-decode_old := assign short_address = (req_addr[11:2] == 10'h004);
eco_address-decode_new := assign short_address = (req_addr[11:3] == 9'h002);
eco_address-decode_test := registers
eco_address-decode_message := read of unused address 014 without PSLVERR

eco_error-flag_file := cep_regs.sv
eco_error-flag_line := 239
eco_error-flag_old := rsp_error <= local_answer && !in_global && !short_address && !in_path_block;
eco_error-flag_new := rsp_error <= local_answer && !in_global && !in_path_block;
eco_error-flag_test := registers
eco_error-flag_message := read of 010: error response

eco_unknown-whole_file := cep_dispatch.sv
eco_unknown-whole_line := 259
eco_unknown-whole_old := unknown_drop <= target_valid && target_whole && !target_hit;
eco_unknown-whole_new := unknown_drop <= target_valid && !target_hit;
eco_unknown-whole_test := registers
eco_unknown-whole_message := UNKNOWN_LABEL after packets that end before the label: register 00c reads

# Run of one mutant
# $(call eco_mutant,NAME) writes the mutated file into its own folder, runs the top testbench
# with it in place of the original and passes only when the log ends in BENCH FAIL with the
# mutant's message. The bench reports its verdict by $display, so the simulator's exit status is
# not used.
eco_mutant_rtl = $(patsubst rtl/$(eco_$(1)_file),$(ECO_MUTANTS)/$(1)/$(eco_$(1)_file),$(TOP_RTL))

eco_mutant = folder=$(ECO_MUTANTS)/$(1); rm -rf $$folder && mkdir -p $$folder || exit 1; \
	$(PYTHON) scripts/mutant_source.py rtl/$(eco_$(1)_file) $$folder/$(eco_$(1)_file) \
	  --edit $(eco_$(1)_line) "$(eco_$(1)_old)" "$(eco_$(1)_new)" \
	  || { echo "ECO MUTANT NOT RUN: $(1), no mutated $(eco_$(1)_file)"; exit 1; }; \
	$(call simulate,cep_top_tb,$(MODEL_DEFINES),$(SRAM_MODELS) $(call eco_mutant_rtl,$(1)) $(ECO_BENCH) \
	  +test=$(eco_$(1)_test) +period_ns=8.695,$$folder/sim.log); \
	grep -E "^ERROR|^BENCH" $$folder/sim.log | head -n 3; \
	verdict=$$(tail -n 1 $$folder/sim.log | grep -o "^BENCH [A-Z]*"); \
	if [ "$$verdict" = "BENCH PASS" ]; then \
	  echo "ECO MUTANT SURVIVED: $(1) ($(eco_$(1)_file) line $(eco_$(1)_line)) passes +test=$(eco_$(1)_test)"; exit 1; \
	elif [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "ECO MUTANT NOT RUN: $(1), the log of +test=$(eco_$(1)_test) does not end in a verdict"; exit 1; \
	elif ! grep "^ERROR" $$folder/sim.log | grep -qF "$(eco_$(1)_message)"; then \
	  echo "ECO MUTANT MISSED: $(1) fails +test=$(eco_$(1)_test) without '$(eco_$(1)_message)'"; exit 1; \
	fi; \
	echo "eco mutant $(1): $(eco_$(1)_file) line $(eco_$(1)_line) caught by +test=$(eco_$(1)_test)"

# Targets
# Every mutant is run even after one has been missed, and the count comes last.
ECO_MUTANT_TARGETS := $(addprefix mutant-1-1-,$(ECO_MUTANT_NAMES))

.PHONY: $(ECO_MUTANT_TARGETS)

$(ECO_MUTANT_TARGETS): mutant-1-1-%:
	$(call eco_mutant,$*)

mutants-1-1:
	@caught=0; missed=; \
	$(foreach name,$(ECO_MUTANT_NAMES),( $(call eco_mutant,$(name)) ) && caught=$$((caught + 1)) || missed="$$missed $(name)"; ) \
	[ -z "$$missed" ] || echo "ECO MUTANTS MISSED:$$missed"; \
	echo "mutants of the 1.1 lines: $$caught of $(words $(ECO_MUTANT_NAMES)) caught"; [ -z "$$missed" ]

# Bad input: the saturation line written over with its own text is no mutant, so the bench passes
# and the run must report it as a survivor.
eco_unchanged_file := $(eco_saturation_file)
eco_unchanged_line := $(eco_saturation_line)
eco_unchanged_old := $(eco_saturation_old)
eco_unchanged_new := $(eco_saturation_old)
eco_unchanged_test := $(eco_saturation_test)
eco_unchanged_message := $(eco_saturation_message)

mutants-1-1-bad:
	mkdir -p $(ECO_MUTANTS)
	( $(call eco_mutant,unchanged) ) > $(ECO_MUTANTS)/unchanged.log 2>&1; status=$$?; \
	  cat $(ECO_MUTANTS)/unchanged.log; [ $$status -ne 0 ] \
	  && grep -q "^ECO MUTANT SURVIVED: unchanged (cep_regs.sv line 126) passes +test=drops" $(ECO_MUTANTS)/unchanged.log \
	  && cmp -s rtl/cep_regs.sv $(ECO_MUTANTS)/unchanged/cep_regs.sv
	echo "mutants of the 1.1 lines, bad input: the unchanged line survived and failed its run"
