HANDOFF_OUT     ?= $(HANDOFF)
HANDOFF_WORK    ?= build/handoff-work
HANDOFF_COMMIT  := handoff
HANDOFF_THREADS := 2
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_STA      = sta -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_MODES   := func shift

.PHONY: handoff-sdc handoff-sdc-bpu_bank handoff-sdc-bpu_top handoff-sdc-bad handoff-budgets handoff-commit

# STAND-ALONE SDC
# The mode SDC is sourced on the final database and its extraction, and
# written again with every port delay as a number against the register that
# the sign-off procedure picks. The databases are read, never made, from here,
# and their hash decides when a level is written again.
BANK_SDC_INPUTS = $(BANK)/final.odb $(BANK)/final.spef $(BANK)/views/bpu_bank.v
TOP_SDC_INPUTS  = $(TOP)/final.odb $(TOP)/final.spef $(HANDOFF)/bpu_top.v \
	$(foreach corner,slow fast typical,$(BANK_VIEWS)/bpu_bank_$(corner).lib)

bpu_bank_sdc_env = INPUT_DB=$(BANK)/final.odb SPEF=$(BANK)/final.spef
bpu_top_sdc_env  = INPUT_DB=$(TOP)/final.odb SPEF=$(TOP)/final.spef BANK_VIEWS=$(BANK_VIEWS)
bpu_bank_check_env = NETLIST=$(BANK)/views/bpu_bank.v BANK_LIB=
bpu_top_check_env  = NETLIST=$(HANDOFF)/bpu_top.v BANK_LIB=$(BANK_VIEWS)/bpu_bank_slow.lib

# The written file is checked by reading it back in a fresh sta session
# against the hand-off netlist. make handoff gives build/handoff the
# constraint files under the same names, so the check and the copy run on
# every call.
define handoff_level
$(HANDOFF_WORK)/$(1).sdc.hash: FORCE
	$$(call stamp,$(2) flow/handoff_sdc.tcl $(wildcard constraints/$(1).*.sdc),$(1))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/unchecked/$(1).$(mode).sdc) &: $(HANDOFF_WORK)/$(1).sdc.hash
	$(foreach mode,$(HANDOFF_MODES),LEVEL=$(1) MODE=$(mode) OUTPUT=$(HANDOFF_WORK)/unchecked/$(1).$(mode).sdc \
		$($(1)_sdc_env) $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/$(1).$(mode).log flow/handoff_sdc.tcl </dev/null &&) true

handoff-sdc-$(1): $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/unchecked/$(1).$(mode).sdc)
	@mkdir -p $(HANDOFF_OUT)
	failed=0; \
	for mode in $(HANDOFF_MODES); do \
		SDC=$(HANDOFF_WORK)/unchecked/$(1).$$$$mode.sdc LEVEL=$(1) $($(1)_check_env) \
			$(HANDOFF_STA) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1).$$$$mode.check 2>&1; \
		status=$$$$?; grep -E '^(PASS|FAIL|NOTE) ' $(HANDOFF_WORK)/$(1).$$$$mode.check; \
		if [ $$$$status -eq 0 ]; then \
			cp $(HANDOFF_WORK)/unchecked/$(1).$$$$mode.sdc $(HANDOFF_OUT)/ || failed=1; \
		else \
			rm -f $(HANDOFF_OUT)/$(1).$$$$mode.sdc; failed=1; \
		fi; \
	done; \
	exit $$$$failed
endef

$(eval $(call handoff_level,bpu_bank,$(BANK_SDC_INPUTS)))
$(eval $(call handoff_level,bpu_top,$(TOP_SDC_INPUTS)))

# BAD INPUT
# The check must refuse a copy that still sources the sign-off procedures.
handoff-sdc-bad: $(HANDOFF_WORK)/unchecked/bpu_bank.func.sdc
	@mkdir -p $(HANDOFF_WORK)/bad
	sed '1i source /opt/signoff/sdc.tcl' $< > $(HANDOFF_WORK)/bad/bpu_bank.func.sdc
	! SDC=$(HANDOFF_WORK)/bad/bpu_bank.func.sdc LEVEL=bpu_bank $(bpu_bank_check_env) \
		$(HANDOFF_STA) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/bad/bpu_bank.func.check 2>&1
	grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/bad/bpu_bank.func.check
	grep -q '^FAIL bpu_bank_func_sdc_only 1 commands outside SDC: source$$' $(HANDOFF_WORK)/bad/bpu_bank.func.check

handoff-sdc: handoff-sdc-bpu_bank handoff-sdc-bpu_top handoff-sdc-bad

# PARTITION BUDGETS
# The table is read from the partition's written SDC, so that the two
# cannot differ. The script must fail on a copy without the update_ready
# delays, whose reason then has no port.
handoff-budgets: handoff-sdc-bpu_bank
	python3 flow/budget_table.py $(foreach mode,$(HANDOFF_MODES),--$(mode) $(HANDOFF_OUT)/bpu_bank.$(mode).sdc) \
		--output $(HANDOFF_OUT)/bpu_bank_budgets.rst
	@mkdir -p $(HANDOFF_WORK)/bad
	grep -v '^set_output_delay .*get_ports {update_ready}\]$$' $(HANDOFF_OUT)/bpu_bank.func.sdc \
		> $(HANDOFF_WORK)/bad/no_update_ready.func.sdc
	! python3 flow/budget_table.py --func $(HANDOFF_WORK)/bad/no_update_ready.func.sdc \
		--shift $(HANDOFF_OUT)/bpu_bank.shift.sdc --output $(HANDOFF_WORK)/bad/budgets.rst > $(HANDOFF_WORK)/bad/budgets.out
	grep '^FAIL budget_table .* group update ready has a reason but no port' $(HANDOFF_WORK)/bad/budgets.out

# COMMITTED VIEWS
# The partition's views are copied from its last views run. The Liberty
# files get a comment line naming the targets that wrote them. The LEF is
# copied unchanged, because the sign-off command compares it with the built
# one as text, and the folder's README names its target instead. Commit the
# folder after every partition run that changes the views.
handoff-commit: handoff-budgets
	@mkdir -p $(HANDOFF_COMMIT)
	cp $(BANK)/views/bpu_bank.lef $(BANK)/views/clock_latency.txt $(HANDOFF_OUT)/bpu_bank_budgets.rst $(HANDOFF_COMMIT)/
	$(foreach corner,slow fast typical,{ echo '/* Written by make bank-views, copied by make handoff-commit */' && \
		cat $(BANK)/views/bpu_bank_$(corner).lib; } > $(HANDOFF_COMMIT)/bpu_bank_$(corner).lib &&) true
