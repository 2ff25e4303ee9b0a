# Interface of the hand-off views against release 1.2
# Included by the Makefile, whose variables these targets use.

.PHONY: interface-compare interface-bad

INTERFACE_REFERENCE := tests/cases/interface_1_2
INTERFACE_PART_VIEWS ?= $(BUILD)/handoff/cep_part
INTERFACE_TOP_VIEWS ?= $(BUILD)/handoff/cep_top
INTERFACE_OUT ?= $(BUILD)/handoff

# Header of the new tables. The commit defaults to the one in the hand-off manifest, which names
# the checkout that built the views.
INTERFACE_RELEASE ?= 1.3
INTERFACE_COMMIT ?= $(or $(shell awk '$$1 == "commit" { print substr($$2, 1, 7); exit }' \
	$(INTERFACE_OUT)/manifest.txt 2>/dev/null),not-recorded)
INTERFACE_RUN ?= not-named

# $(call interface_level,LEVEL,VIEWS) writes the level's table from its views and compares it with
# release 1.2's.
interface_level = $(PYTHON) scripts/interface_table.py compare $(1) $(INTERFACE_REFERENCE)/$(1).txt \
	$(INTERFACE_OUT)/interface_$(1).txt --views $(2) --release '$(INTERFACE_RELEASE)' \
	--commit '$(INTERFACE_COMMIT)' --run '$(INTERFACE_RUN)' --report $(INTERFACE_OUT)/interface_$(1)_report.txt

interface-compare:
	mkdir -p $(INTERFACE_OUT)
	status=0; \
	$(call interface_level,cep_part,$(INTERFACE_PART_VIEWS)) || status=1; \
	$(call interface_level,cep_top,$(INTERFACE_TOP_VIEWS)) || status=1; \
	exit $$status

# Bad input
# One pin of the partition moves by one Metal3 track, read from the kit's technology LEF. The
# copy takes its Liberty views from the same folder, so the pin must be the only difference.
INTERFACE_BAD := $(BUILD)/interface_bad
INTERFACE_BAD_VIEWS ?= $(INTERFACE_PART_VIEWS)
INTERFACE_BAD_PIN := line_in_data[0]

interface-bad:
	test -f $(INTERFACE_BAD_VIEWS)/cep_part.lef || { echo "INTERFACE BAD INPUT NOT RUN: no $(INTERFACE_BAD_VIEWS)/cep_part.lef"; exit 1; }
	rm -rf $(INTERFACE_BAD) && mkdir -p $(INTERFACE_BAD)
	pitch=$$(awk '$$1 == "LAYER" { layer = $$2 } layer == "Metal3" && $$1 == "PITCH" { print $$2; exit }' $(TECH_LEF)); \
	  test -n "$$pitch" || { echo "INTERFACE BAD INPUT NOT RUN: no Metal3 pitch in $(TECH_LEF)"; exit 1; }; \
	  echo "moving $(INTERFACE_BAD_PIN) north by $$pitch um"; printf "%+.3f\n" $$pitch > $(INTERFACE_BAD)/pitch; \
	  awk -v pin='$(INTERFACE_BAD_PIN)' -v pitch=$$pitch \
	    '$$1 == "PIN" { inside = ($$2 == pin) } $$1 == "END" && $$2 == pin { inside = 0 } \
	     inside && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + pitch); $$5 = sprintf("%.3f", $$5 + pitch); moved++ } \
	     { print } END { exit moved != 1 }' \
	    $(INTERFACE_BAD_VIEWS)/cep_part.lef > $(INTERFACE_BAD)/cep_part.lef \
	  || { echo "INTERFACE BAD INPUT NOT RUN: $(INTERFACE_BAD_PIN) has not exactly one rectangle"; exit 1; }
	$(PYTHON) scripts/interface_table.py compare cep_part $(INTERFACE_REFERENCE)/cep_part.txt \
	  $(INTERFACE_BAD)/interface_cep_part.txt --views $(INTERFACE_BAD_VIEWS) --lef $(INTERFACE_BAD)/cep_part.lef \
	  --release bad --commit '$(INTERFACE_COMMIT)' --run bad > $(INTERFACE_BAD)/compare.log; status=$$?; \
	  grep "^pin \|^physical\|^INTERFACE" $(INTERFACE_BAD)/compare.log; \
	  [ $$status -eq 1 ] \
	  && grep -q "^pin $(subst [,\[,$(INTERFACE_BAD_PIN)) moved by dx +0.000 dy $$(cat $(INTERFACE_BAD)/pitch) um on Metal3" \
	    $(INTERFACE_BAD)/compare.log \
	  && [ $$(grep -c "^pin " $(INTERFACE_BAD)/compare.log) -eq 1 ] \
	  && tail -n 1 $(INTERFACE_BAD)/compare.log | grep -q "^INTERFACE FAIL: cep_part 1 difference of outline, pins or pin shapes"
	@echo "interface bad input: the pin moved by one track was found and refused"
