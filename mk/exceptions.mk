# Proof of the scan cells' exception in shift

EXCEPTION_OUT := build/checks/exceptions
EXCEPTION_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
EXCEPTION_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

# The top links each lane as its Liberty view, so that only its own cells
# are listed.
EXCEPTION_LEFS_fmap_lane = $(LANE_TECH_LEF) $(LANE_SC_LEF) $(LANE_ADDITIONAL_LEFS)
EXCEPTION_LIBS_fmap_lane = $(LANE_SLOW_LIB_FILES)
EXCEPTION_LEFS_fmap_top = $(TOP_LEFS)
EXCEPTION_LIBS_fmap_top = $(TOP_SLOW_LIBS)
EXCEPTION_LEFS_shift_case = $(EXCEPTION_LEFS_fmap_lane)
EXCEPTION_LIBS_shift_case = $(EXCEPTION_LIBS_fmap_lane)

# $(call exception_session,DESIGN,NETLIST,SDC,ROWS) lists the excepted pins
# and every register's scan enable
exception_session = EXCEPTION_DESIGN=$(1) EXCEPTION_NETLIST=$(abspath $(2)) EXCEPTION_SDC=$(3) \
	EXCEPTION_LEFS='$(EXCEPTION_LEFS_$(1))' EXCEPTION_LIBS='$(EXCEPTION_LIBS_$(1))' EXCEPTION_OUT=$(abspath $(4)) \
	openroad -threads $(CHECK_THREADS) -no_init -exit scripts/shift_exceptions.tcl > $(4:.tsv=.log) 2>&1 \
	|| { tail -5 $(4:.tsv=.log); false; }

# $(call exception_proof,DESIGN,ROWS) proves them against the Liberty and
# writes the list beside the rows
exception_proof = python3 scripts/shift_exceptions.py --level $(1) --list $(2:.tsv=.txt) $(2)

.PHONY: shift-exceptions shift-exceptions-bad
shift-exceptions: $(EXCEPTION_OUT)/fmap_lane_shift.tsv $(EXCEPTION_OUT)/fmap_top_shift.tsv
	@status=0; \
	$(call exception_proof,fmap_lane,$(EXCEPTION_OUT)/fmap_lane_shift.tsv) || status=1; \
	$(call exception_proof,fmap_top,$(EXCEPTION_OUT)/fmap_top_shift.tsv) || status=1; \
	exit $$status

$(EXCEPTION_OUT)/fmap_lane_shift.tsv: $(EXCEPTION_LANE_NETLIST) constraints/fmap_lane_shift.sdc scripts/shift_exceptions.tcl
	@mkdir -p $(@D)
	@$(call exception_session,fmap_lane,$<,constraints/fmap_lane_shift.sdc,$@)
$(EXCEPTION_OUT)/fmap_top_shift.tsv: $(EXCEPTION_TOP_NETLIST) constraints/fmap_top_shift.sdc $(LANE_VIEWS)/fmap_lane_slow.lib \
		scripts/shift_exceptions.tcl
	@mkdir -p $(@D)
	@$(call exception_session,fmap_top,$<,constraints/fmap_top_shift.sdc,$@)

# Bad input
# The lane's exception is copied onto a small netlist, whose constraints
# then pass. The bad copy also excepts a plain flop's D, and one of its scan
# cells takes SE from a data input. The target must fail on it, with
#   FAIL shift_case shift: 2 of 4 excepted pins do not qualify and 1 of 3 scan cells have SE not at 1
EXCEPTION_BAD := $(EXCEPTION_OUT)/bad
$(EXCEPTION_BAD)/good.sdc: tests/cases/shift_exceptions.sdc constraints/fmap_lane_shift.sdc
	mkdir -p $(@D)
	cp $< $@
	sed -n '/^# Scan cells/,/^set_false_path/p' constraints/fmap_lane_shift.sdc >> $@
	grep -q '^set_false_path' $@
$(EXCEPTION_BAD)/bad.sdc: $(EXCEPTION_BAD)/good.sdc
	cp $< $@
	printf '%s\n' '' '# A plain flop that the exception must refuse' 'set_false_path -to [get_pins u_plain/D]' >> $@
$(EXCEPTION_BAD)/bad.v: tests/cases/shift_exceptions.v
	mkdir -p $(@D)
	sed '/u_third/s/\.SE(scan_enable)/.SE(data_in)/' $< > $@
	! cmp -s $< $@

shift-exceptions-bad: tests/cases/shift_exceptions.v $(EXCEPTION_BAD)/good.sdc $(EXCEPTION_BAD)/bad.sdc $(EXCEPTION_BAD)/bad.v
	@$(call exception_session,shift_case,tests/cases/shift_exceptions.v,$(EXCEPTION_BAD)/good.sdc,$(EXCEPTION_BAD)/good.tsv)
	@$(call exception_proof,shift_case,$(EXCEPTION_BAD)/good.tsv)
	@$(call exception_session,shift_case,$(EXCEPTION_BAD)/bad.v,$(EXCEPTION_BAD)/bad.sdc,$(EXCEPTION_BAD)/bad.tsv)
	@$(call exception_proof,shift_case,$(EXCEPTION_BAD)/bad.tsv)
