# ============================================================================
# Makefile : flow stages and checks for ldec
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Every stage's database is kept, so that a change restarts at its own stage.
.SECONDARY:

BUILD       := $(CURDIR)/build
WORK_HOME   := $(BUILD)/orfs
NUM_CORES   := 12

# The platform resets DONT_USE_CELLS, so the scan-less DFFHQx4 is barred on the
# command line. Its QN twin DFFHQN then maps every flop, and scan_swap.tcl turns
# each one into the SDFH of the same drive.
# The clock gates may be resized (the RTL instantiates ICGx1), except the
# duty-cycle variants.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC* DFFHQx4*

# ORFS runs its steps one at a time (-j1), also under make -j.
ORFS         = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
               NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
RESULTS      = $(WORK_HOME)/results/asap7/$(1)/base

LDEC        := $(call RESULTS,ldec)
NARROW      := $(call RESULTS,ldec_narrow)

RTL_FILES    = $(shell jq -r '.files[]' design.json)
STAGE_HOOKS := flow/scan_stitch.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/grt_pre.tcl flow/grt_pre_narrow.tcl \
               flow/grt_post.tcl \
               flow/eco.tcl flow/eco_resize.tcl flow/eco_hold.tcl
HOOKS       := $(filter-out $(STAGE_HOOKS),$(wildcard flow/*.tcl)) $(wildcard flow/pins/*.txt) flow/config.mk \
               constraints/func.sdc
CHECK        = openroad -no_splash -no_init -exit -threads 1 scripts/check_floorplan.tcl
CHECK_STAGE ?= 3_3_place_gp

.PHONY: all synth floorplan place place-repair narrow-floorplan narrow-place narrow-place-repair \
        cts grt route gds views signoff signoff-ldec signoff-narrow rtl-miter rtl-miter-fault narrow-route narrow-gds clock-report scan-shift scan-shift-fault \
        ci-flow check-floorplan check-floorplan-narrow check-floorplan-fault power-sources clean-flow \
        narrow-views check-views-fault pins pins-ldec pins-narrow compare-pins compare-pins-fault

all: place-repair

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its scripts changes, not their dates:
# each stamp holds the SHA-1 of its files and is rewritten only when that
# changes, so a checkout or a touch that leaves the content alone rebuilds
# nothing. The new content goes to a temporary file of its own (mktemp), since
# the sign-off targets run makes side by side that may write one stamp at
# once.
STAMP        = $(BUILD)/flow/$(1).stamp
define STAMP_RULE
$(call STAMP,$(1)): $(2)
	mkdir -p $$(@D)
	tmp=$$$$(mktemp $$@.XXXXXX); sha1sum $$^ > $$$$tmp; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; fi
endef
$(eval $(call STAMP_RULE,floorplan,$(HOOKS)))
$(eval $(call STAMP_RULE,place,flow/scan_stitch.tcl))
$(eval $(call STAMP_RULE,cts,flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl))
$(eval $(call STAMP_RULE,grt,flow/grt_pre.tcl))
$(eval $(call STAMP_RULE,grt_post,flow/grt_pre_narrow.tcl flow/grt_post.tcl))
$(eval $(call STAMP_RULE,eco,flow/eco.tcl flow/eco_apply.py flow/eco_resize.tcl flow/eco_resize.py))
$(eval $(call STAMP_RULE,eco_hold,flow/eco_hold.tcl))
$(eval $(call STAMP_RULE,gds,scripts/def_wire_ends.py))
$(eval $(call STAMP_RULE,rename,flow/rename_registers.py flow/register_names.tsv))
$(eval $(call STAMP_RULE,rtl,$(RTL_FILES)))

# ----------------------------------------------------------------------------
# ldec
# ----------------------------------------------------------------------------

synth: $(LDEC)/1_synth.odb
floorplan: $(LDEC)/2_floorplan.odb
place: $(LDEC)/3_3_place_gp.odb
place-repair: $(LDEC)/3_6_place_repair_timing.odb

# Synthesis reruns only when the RTL file list, the RTL or the settings above
# the floorplan section change.
$(BUILD)/flow/synth.settings: flow/config.mk design.json
	mkdir -p $(@D)
	tmp=$$(mktemp $@.XXXXXX); { sed '/^# Floorplan/,$$d' flow/config.mk; jq -r '.files[]' design.json; } > $$tmp; \
	if cmp -s $$tmp $@; then rm $$tmp; else mv $$tmp $@; fi

$(LDEC)/1_synth.odb: $(call STAMP,rtl) $(BUILD)/flow/synth.settings
	$(ORFS) LEVEL=ldec clean_synth
	$(ORFS) LEVEL=ldec synth

# ----------------------------------------------------------------------------
# ldec_narrow, from the same netlist
# ----------------------------------------------------------------------------

narrow-floorplan: $(NARROW)/2_floorplan.odb
narrow-place: $(NARROW)/3_3_place_gp.odb
narrow-place-repair: $(NARROW)/3_6_place_repair_timing.odb

$(NARROW)/1_synth.odb: $(LDEC)/1_synth.odb
	mkdir -p $(NARROW)
	cp -p $(LDEC)/1_2_yosys.v $(LDEC)/1_2_yosys.sdc $(LDEC)/1_synth.sdc $(NARROW)/
	cp -p $(LDEC)/1_synth.odb $@

# ----------------------------------------------------------------------------
# Stages shared by both outlines
# ----------------------------------------------------------------------------

level = $(notdir $(patsubst %/base,%,$(1)))

%/2_floorplan.odb: %/1_synth.odb $(call STAMP,floorplan)
	$(ORFS) LEVEL=$(call level,$*) do-floorplan

%/3_3_place_gp.odb: %/2_floorplan.odb $(call STAMP,place)
	$(ORFS) LEVEL=$(call level,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

%/3_place.odb: %/3_3_place_gp.odb
	$(ORFS) LEVEL=$(call level,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

%/3_6_place_repair_timing.odb: %/3_place.odb
	$(ORFS) LEVEL=$(call level,$*) do-3_6_place_repair_timing

# The chain order that the placement of ldec writes is replayed here.
$(NARROW)/3_3_place_gp.odb: $(LDEC)/3_3_place_gp.odb

%/4_cts.odb: %/3_place.odb $(call STAMP,cts)
	$(ORFS) LEVEL=$(call level,$*) do-cts

# Global route is judged before detailed routing starts. ldec_narrow's step
# begins with flow/grt_pre_narrow.tcl (ldec's settings, then clock drivers
# moved near a rail feed) and ends in flow/grt_post.tcl (slew repair again,
# port balance, scan-in and SRAM-input hold buffers), which sources
# global_connect.tcl as ldec's does.
$(NARROW)/5_1_grt.odb: GRT_POST = PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre_narrow.tcl POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_post.tcl
$(NARROW)/5_1_grt.odb: $(call STAMP,grt_post)
%/5_1_grt.odb: %/4_cts.odb $(call STAMP,grt)
	$(ORFS) LEVEL=$(call level,$*) $(GRT_POST) do-5_1_grt

%/5_3_fillcell.odb: %/5_1_grt.odb
	$(ORFS) LEVEL=$(call level,$*) do-5_2_route do-5_3_fillcell

# Each detailed route takes about 40 GB, so the two never run side by side:
# under make -j, ldec_narrow's waits for ldec's (order-only), while its own
# placement, tree and global route may run beside ldec's detailed route.
$(NARROW)/5_3_fillcell.odb: | $(LDEC)/5_3_fillcell.odb

# Timing ECO on the routed database: setup at SS, clock-pin slew at TT (57 ps,
# 5% inside the limit), then hold at FF, each in a session of its own with
# extracted parasitics, by threshold-voltage swaps that move no cell and
# change no wire (flow/eco.tcl).
ECO          = ECO_ARGS="-in $(2) -out $(3) -corner $(4) -margin $(5)" LEVEL_SDC=$(CURDIR)/constraints/func.sdc \
               DONT_USE_CELLS='$(DONT_USE)' openroad -no_splash -no_init -exit -threads $(NUM_CORES) flow/eco.tcl \
               > $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_$(4).log 2>&1 \
               && openroad -python -no_splash flow/eco_apply.py $(2) $(basename $(3)).swaps $(3) \
               >> $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_$(4).log 2>&1 \
               || { tail -20 $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_$(4).log; exit 1; }

# Between them, a slew miss or a setup miss left after the swaps gets a
# stronger cell where its wires can stay as they are (flow/eco_resize.tcl
# plans it on the slow extraction, flow/eco_resize.py makes it). A second
# pass plans again around the sizes that the first could not make among
# their neighbours; the wires are those of the slow session's extraction.
# Arguments: level, input, output, extraction, refused sizes of earlier passes.
ECO_RESIZE   = ECO_ARGS="-in $(2) -spef $(4) -plan $(basename $(3)).plan $(if $(5),-exclude $(5))" \
               LEVEL_SDC=$(CURDIR)/constraints/func.sdc DONT_USE_CELLS='$(DONT_USE)' \
               openroad -no_splash -no_init -exit -threads $(NUM_CORES) flow/eco_resize.tcl \
               > $(WORK_HOME)/logs/asap7/$(1)/base/$(basename $(notdir $(3))).log 2>&1 \
               && openroad -python -no_splash flow/eco_resize.py $(2) $(basename $(3)).plan $(3) \
               >> $(WORK_HOME)/logs/asap7/$(1)/base/$(basename $(notdir $(3))).log 2>&1 \
               || { tail -20 $(WORK_HOME)/logs/asap7/$(1)/base/$(basename $(notdir $(3))).log; exit 1; }

# Useful skew for what the resizes left (flow/eco.tcl -skew 1): a slower
# threshold voltage on the capture register's clock leaf buffer.
ECO_SKEW     = ECO_ARGS="-in $(2) -out $(3) -corner slow -margin 10 -skew 1" LEVEL_SDC=$(CURDIR)/constraints/func.sdc \
               DONT_USE_CELLS='$(DONT_USE)' openroad -no_splash -no_init -exit -threads $(NUM_CORES) flow/eco.tcl \
               > $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_skew.log 2>&1 \
               && openroad -python -no_splash flow/eco_apply.py $(2) $(basename $(3)).swaps $(3) \
               >> $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_skew.log 2>&1 \
               || { tail -20 $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_skew.log; exit 1; }

# Port registers that routing left further than 40 ps from the port
# registers' mean clock arrival at SS (53 ps is the limit) are brought nearer
# it by their leaf buffer's threshold voltage (flow/eco.tcl -ports 40).
ECO_PORTS    = ECO_ARGS="-in $(2) -out $(3) -corner slow -margin 10 -ports 40" LEVEL_SDC=$(CURDIR)/constraints/func.sdc \
               DONT_USE_CELLS='$(DONT_USE)' openroad -no_splash -no_init -exit -threads $(NUM_CORES) flow/eco.tcl \
               > $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_ports.log 2>&1 \
               && openroad -python -no_splash flow/eco_apply.py $(2) $(basename $(3)).swaps $(3) \
               >> $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_ports.log 2>&1 \
               || { tail -20 $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_ports.log; exit 1; }

%/5_4_eco_fast.odb: %/5_3_fillcell.odb $(call STAMP,eco)
	$(call ECO,$(call level,$*),$*/5_3_fillcell.odb,$*/5_4_eco_slow.odb,slow,10)
	grep '^eco ' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_slow.log | grep -v '^eco swap'
	$(call ECO_RESIZE,$(call level,$*),$*/5_4_eco_slow.odb,$*/5_4_eco_resize1.odb,$*/5_4_eco_slow.spef,)
	grep '^eco resize\( setup\|:.*planned cells\)' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_resize1.log
	$(call ECO_RESIZE,$(call level,$*),$*/5_4_eco_resize1.odb,$*/5_4_eco_resize.odb,$*/5_4_eco_slow.spef,$*/5_4_eco_resize1.unfit)
	grep '^eco resize\( setup\|:.*planned cells\)' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_resize.log
	$(call ECO_SKEW,$(call level,$*),$*/5_4_eco_resize.odb,$*/5_4_eco_skew.odb)
	grep '^eco \(skew\|before\|after\)' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_skew.log
	$(call ECO_PORTS,$(call level,$*),$*/5_4_eco_skew.odb,$*/5_4_eco_ports.odb)
	grep '^eco \(ports\|before\|after\)' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_ports.log
	$(call ECO,$(call level,$*),$*/5_4_eco_ports.odb,$*/5_4_eco_typical.odb,typical,57)
	grep '^eco ' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_typical.log | grep -v '^eco swap'
	$(call ECO,$(call level,$*),$*/5_4_eco_typical.odb,$*/5_4_eco_fast.odb,fast,5)
	grep '^eco ' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_fast.log | grep -v '^eco swap'

# Hold misses that the swaps left at either corner get delay buffers ahead of
# their register data pins, with an incremental route (flow/eco_hold.tcl,
# through ORFS so that the platform's settings come with it). Where none is
# left, the database is copied unchanged; Tcl's copy keeps the input's time
# to the second, older than the input itself, so the output is touched, or
# every make would build it again.
ECO_HOLD     = ECO_ARGS="-in 5_4_eco_fast.odb -spef $(2)/5_4_eco_fast.spef -out 5_4_eco_hold.odb -target 5 -setup 10" \
               $(ORFS) LEVEL=$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
               > $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_hold.make.log 2>&1 \
               || { tail -20 $(WORK_HOME)/logs/asap7/$(1)/base/5_4_eco_hold.log; exit 1; }

%/5_4_eco_hold.odb: %/5_4_eco_fast.odb $(call STAMP,eco_hold)
	rm -f $@
	$(call ECO_HOLD,$(call level,$*),$*)
	grep '^eco hold' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_hold.log | tail -60
	! grep '^ECO HOLD FAIL' $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_4_eco_hold.log
	test -s $@
	touch $@

# The registers that synthesis named otherwise (words of an RTL array joined
# into one wide word, generated names) take the RTL's names, so that the
# netlist's registers and the RTL's pair by name in the rtl check. Only names
# change (flow/rename_registers.py); flow/register_names.tsv is written by
# scripts/register_names.sh from the synthesized netlist.
%/5_route.odb: %/5_4_eco_hold.odb $(call STAMP,rename)
	openroad -python -no_splash flow/rename_registers.py $< flow/register_names.tsv $@ \
	    > $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_5_rename.log 2>&1 \
	    || { tail -5 $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_5_rename.log; exit 1; }
	tail -1 $(WORK_HOME)/logs/asap7/$(call level,$*)/base/5_5_rename.log
	$(ORFS) LEVEL=$(call level,$*) do-5_route.sdc

%/6_final.odb: %/5_route.odb
	$(ORFS) LEVEL=$(call level,$*) do-finish

# KLayout joins a wire's collinear points and gives the joined segment the
# last point's extension, which cuts a few nm off some router wire ends that
# the database keeps; scripts/def_wire_ends.py drops those redundant points
# from the DEF that the GDS is streamed from (the database is not changed).
%/6_final.gds: %/6_final.odb $(call STAMP,gds)
	python3 scripts/def_wire_ends.py $*/6_final.def $*/6_final.def.ends
	mv $*/6_final.def.ends $*/6_final.def
	$(ORFS) LEVEL=$(call level,$*) do-gds

cts: $(LDEC)/4_cts.odb
grt: $(LDEC)/5_1_grt.odb
route: $(LDEC)/5_route.odb
gds: $(LDEC)/6_final.gds
narrow-route: $(NARROW)/5_route.odb
narrow-gds: $(NARROW)/6_final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each Liberty view is written in a session of its own, from the functional
# SDC without its driving cell, which the model would otherwise count into
# every arc. scan_en is held at 0 there.
# The cell is ldec in both revisions, so every view keeps the name ldec and
# the folder tells the revisions apart.
VIEWS        = $(BUILD)/views/$(1)
VIEW         = VIEW_ARGS="-db $(2)/6_final.odb -spef $(2)/6_final.spef -sdc $(call VIEWS,$(1))/ldec.sdc \
               -out $(call VIEWS,$(1)) -corner $(3)" openroad -no_splash -no_init -exit -threads 4 scripts/write_views.tcl \
               > $(call VIEWS,$(1))/$(3).log 2>&1

define WRITE_VIEWS
mkdir -p $(call VIEWS,$(1))
sed -e '/set_driving_cell/d' -e 's/\[info exists ::env(SIGNOFF_MODE)\]/1/' constraints/func.sdc > $(call VIEWS,$(1))/ldec.sdc
$(call VIEW,$(1),$(2),layout)
$(call VIEW,$(1),$(2),slow)
$(call VIEW,$(1),$(2),fast)
$(call WRITE_PINS,$(2)/6_final.odb,$(call VIEWS,$(1))/ldec_pins.txt)
cp $(2)/6_final.gds $(call VIEWS,$(1))/ldec.gds
cp $(2)/6_final.v $(call VIEWS,$(1))/ldec.v
cp $(2)/6_final.spef $(call VIEWS,$(1))/ldec.spef
cp constraints/func.sdc $(call VIEWS,$(1))/ldec_func.sdc
cp constraints/shift.sdc $(call VIEWS,$(1))/ldec_shift.sdc
ls -l $(call VIEWS,$(1))
$(call CHECK_VIEWS,$(call VIEWS,$(1)),ldec_fast.lib)
endef

# The two models, the LEF and the pin list name the same ports, every output
# has an arc from a clock edge, and every delay arc of the fast model is
# faster than the slow model's (a model written with both corners loaded
# would carry the slow clock-to-output into the fast view).
CHECK_VIEWS  = python3 scripts/check_views.py --slow $(1)/ldec_slow.lib --fast $(1)/$(2) \
               --lef $(1)/ldec.lef --pins $(1)/ldec_pins.txt

# The slow model under the fast model's name must fail. The copy is written
# outside the views' folder, which is handed over.
VIEWS_FAULT  = $(BUILD)/checks/views_fault
check-views-fault:
	mkdir -p $(VIEWS_FAULT)
	cp $(call VIEWS,ldec)/ldec_slow.lib $(call VIEWS,ldec)/ldec.lef $(call VIEWS,ldec)/ldec_pins.txt $(VIEWS_FAULT)/
	sed 's/^library (ldec_slow)/library (ldec_fast)/' $(call VIEWS,ldec)/ldec_slow.lib > $(VIEWS_FAULT)/ldec_fast.lib
	! $(call CHECK_VIEWS,$(VIEWS_FAULT),ldec_fast.lib) > $(VIEWS_FAULT)/fault.log
	grep -q '^VIEWS FAIL arcs: .* delay arcs are not faster in the fast model' $(VIEWS_FAULT)/fault.log
	@echo "check_views.py refused the slow model written as the fast one"

views: $(LDEC)/6_final.gds
	$(call WRITE_VIEWS,ldec,$(LDEC))

narrow-views: $(NARROW)/6_final.gds
	$(call WRITE_VIEWS,ldec_narrow,$(NARROW))

# ----------------------------------------------------------------------------
# Pin lists
# ----------------------------------------------------------------------------

# The lists are read from the databases as they stand, and nothing is built
# for them. The floorplan already carries the pins, so PIN_STAGE=2_floorplan
# compares the revisions before they are routed.
PIN_STAGE   ?= 6_final
PINS        := $(BUILD)/pins
WRITE_PINS   = rm -f $(2) && PINS_ARGS="-db $(1) -out $(2)" openroad -no_splash -no_init -exit -threads 1 scripts/write_pins.tcl \
               > $(2:.txt=.log) 2>&1 || { tail -5 $(2:.txt=.log); exit 1; }
COMPARE_PINS = python3 scripts/compare_pins.py

pins: pins-ldec pins-narrow

pins-ldec:
	mkdir -p $(PINS)
	$(call WRITE_PINS,$(LDEC)/$(PIN_STAGE).odb,$(PINS)/ldec_pins.txt)

pins-narrow:
	mkdir -p $(PINS)
	$(call WRITE_PINS,$(NARROW)/$(PIN_STAGE).odb,$(PINS)/ldec_narrow_pins.txt)

compare-pins: pins
	$(COMPARE_PINS) $(PINS)/ldec_pins.txt $(PINS)/ldec_narrow_pins.txt

# A narrowed list with lit_data[64] one M5 track east and fe_word_data[3] and
# fe_word_data[4] exchanged must fail on both faults.
compare-pins-fault: pins-ldec
	! $(COMPARE_PINS) $(PINS)/ldec_pins.txt tests/cases/pins/ldec_narrow_bad.txt > $(PINS)/fault.log
	grep '^FAIL' $(PINS)/fault.log
	grep -qF 'FAIL south: lit_data[64] at M5' $(PINS)/fault.log
	grep -qF 'FAIL north order: position' $(PINS)/fault.log
	@echo "compare_pins refused tests/cases/pins/ldec_narrow_bad.txt"

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------

# Insertion delay, skew and the port registers' offset from the mean, at each
# corner, from the extracted parasitics
clock-report: $(LDEC)/6_final.odb
	mkdir -p $(BUILD)/checks
	for corner in slow fast; do \
	    CLOCK_ARGS="-db $(LDEC)/6_final.odb -spef $(LDEC)/6_final.spef -corner $$corner" \
	        openroad -no_splash -no_init -exit -threads 4 scripts/clock_report.tcl \
	        > $(BUILD)/checks/clock_$$corner.log 2>&1; \
	    grep -E '^(slow|fast|  )' $(BUILD)/checks/clock_$$corner.log; \
	done

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_CHAINS := $(BUILD)/flow/scan_chains.txt
SCAN_SHIFT   = python3 scripts/scan_shift.py --netlist $(LDEC)/6_final.v --chains $(SCAN_CHAINS) --names flow/register_names.tsv --jobs 4

scan-shift: $(LDEC)/6_final.odb
	$(SCAN_SHIFT) --out $(BUILD)/checks/scan_shift

# A chain cut in the middle must be refused.
scan-shift-fault: $(LDEC)/6_final.odb
	! $(SCAN_SHIFT) --out $(BUILD)/checks/scan_shift_fault --break-chain 7 > $(BUILD)/checks/scan_shift_fault.log 2>&1
	grep -q 'chain 7 of .* bits wrong' $(BUILD)/checks/scan_shift_fault.log
	@echo "scan_shift.py refused the netlist with chain 7 cut"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# signoff-ldec: from a clean checkout this rebuilds ldec to GDS, then runs the sign-off
# command, writes the hand-off views and runs the project's own checks:
# clock figures, cell count and SLVT share, utilization and floorplan, scan
# shift through every chain (and a cut chain refused), the four-state reset
# check and the proof behind the SRAM write-data hold exception. Every step runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
CHECKS      := $(BUILD)/checks

# make signoff builds both revisions to GDS side by side (make -j2, the
# detailed routes one after the other), then signs off ldec and then
# ldec_narrow; each half runs to its end whatever the other gave, and the
# target fails if either failed. From an empty build folder it takes about
# six and a half hours on 15 cores; a make signoff that stops midway goes on
# from the last database it wrote.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j2 $(LDEC)/6_final.gds $(NARROW)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory signoff-ldec || status=1; \
	$(MAKE) --no-print-directory signoff-narrow || status=1; \
	echo "make signoff (both revisions): status $$status"; \
	exit $$status

signoff-ldec: $(LDEC)/6_final.gds
	mkdir -p $(CHECKS); status=0; \
	signoff run signoff/ldec.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ldec_full \
	    > $(CHECKS)/signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory rtl-miter rtl-miter-fault > $(CHECKS)/rtl_miter.log 2>&1 & miter_job=$$!; \
	$(MAKE) --no-print-directory views > $(CHECKS)/views.log 2>&1 || { status=1; echo "views FAIL"; }; \
	grep -E '^VIEWS' $(CHECKS)/views.log || status=1; \
	$(MAKE) --no-print-directory check-views-fault || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	TARGETS_DB=$(LDEC)/6_final.odb openroad -no_splash -no_init -exit -threads 1 scripts/check_targets.tcl \
	    > $(CHECKS)/targets.log 2>&1 || status=1; \
	grep -E '^(cells|planned|SLVT|LVT|RVT|TARGETS)' $(CHECKS)/targets.log || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory scan-shift-fault || status=1; \
	bash scripts/check_reset_x.sh . $(CHECKS)/reset_x || status=1; \
	bash scripts/prove_write_hold.sh . $(CHECKS)/write_hold || status=1; \
	wait $$miter_job || { status=1; echo "rtl miter FAIL"; }; \
	grep -E '^RTL MITER|refused' $(CHECKS)/rtl_miter.log || status=1; \
	wait $$signoff_job || status=1; \
	tail -40 $(CHECKS)/signoff.log; \
	echo "make signoff-ldec: status $$status"; \
	exit $$status

# ldec_narrow: its sign-off run, its views, its floorplan check against ldec,
# the comparison of the two final pin lists, the RTL miter on its final
# netlist and the scan shift of every chain of that netlist.
signoff-narrow: $(NARROW)/6_final.gds $(LDEC)/6_final.gds
	mkdir -p $(CHECKS); status=0; \
	signoff run signoff/ldec_narrow.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ldec_narrow_full \
	    > $(CHECKS)/signoff_narrow.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory narrow-views > $(CHECKS)/views_narrow.log 2>&1 || { status=1; echo "narrow views FAIL"; }; \
	grep -E '^VIEWS' $(CHECKS)/views_narrow.log || status=1; \
	$(MAKE) --no-print-directory check-floorplan-narrow CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory compare-pins PIN_STAGE=6_final || status=1; \
	bash scripts/check_rtl_miter.sh $(NARROW)/6_final.v $(CHECKS)/rtl_miter_narrow_final \
	    > $(CHECKS)/rtl_miter_narrow.log 2>&1 || { status=1; echo "rtl miter (ldec_narrow) FAIL"; }; \
	grep -E '^RTL MITER' $(CHECKS)/rtl_miter_narrow.log || status=1; \
	python3 scripts/scan_shift.py --netlist $(NARROW)/6_final.v --chains $(SCAN_CHAINS) --names flow/register_names.tsv --jobs 4 \
	    --out $(CHECKS)/scan_shift_narrow || status=1; \
	tail -40 $(CHECKS)/signoff_narrow.log; \
	echo "make signoff-narrow: status $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Netlist against the RTL
# ----------------------------------------------------------------------------

# The project's own register-by-register proof, beside the sign-off rtl
# check: it pairs registers by name rules and by function, so it proves the
# synthesized netlist (synthesis names) and the final one (the RTL's names,
# flow/rename_registers.py) alike.
rtl-miter: $(LDEC)/6_final.gds
	mkdir -p $(CHECKS)
	bash scripts/check_rtl_miter.sh $(LDEC)/1_2_yosys.v $(CHECKS)/rtl_miter_synth
	bash scripts/check_rtl_miter.sh $(LDEC)/6_final.v $(CHECKS)/rtl_miter_final

# One register's next state inverted in a copy of the netlist must be refused.
rtl-miter-fault: $(LDEC)/1_synth.odb
	mkdir -p $(CHECKS)/rtl_miter_fault
	sed -f tests/cases/rtl_miter_fault.sed $(LDEC)/1_2_yosys.v > $(CHECKS)/rtl_miter_fault/netlist.v
	! cmp -s $(LDEC)/1_2_yosys.v $(CHECKS)/rtl_miter_fault/netlist.v
	! bash scripts/check_rtl_miter.sh $(CHECKS)/rtl_miter_fault/netlist.v $(CHECKS)/rtl_miter_fault/out \
	    > $(CHECKS)/rtl_miter_fault.log 2>&1
	grep -qF 'RTL MITER FAIL: point u_regs.scratch[5] D differs' $(CHECKS)/rtl_miter_fault.log
	@echo "check_rtl_miter.sh refused tests/cases/rtl_miter_fault.sed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# CHECK_STAGE names the placed database, global placement by default.
check-floorplan: $(LDEC)/2_floorplan.odb $(LDEC)/$(CHECK_STAGE).odb
	CHECK_ARGS="-level ldec -floorplan $(LDEC)/2_floorplan.odb -placed $(LDEC)/$(CHECK_STAGE).odb" $(CHECK)

check-floorplan-narrow: $(NARROW)/2_floorplan.odb $(NARROW)/$(CHECK_STAGE).odb $(LDEC)/$(CHECK_STAGE).odb
	CHECK_ARGS="-level ldec_narrow -floorplan $(NARROW)/2_floorplan.odb -placed $(NARROW)/$(CHECK_STAGE).odb \
	    -reference $(LDEC)/$(CHECK_STAGE).odb" $(CHECK)

# The swapped north list must be refused with a pin-order failure.
check-floorplan-fault: $(LDEC)/2_floorplan.odb $(LDEC)/3_3_place_gp.odb
	mkdir -p $(BUILD)/flow
	! CHECK_ARGS="-level ldec -floorplan $(LDEC)/2_floorplan.odb -placed $(LDEC)/3_3_place_gp.odb \
	    -north tests/cases/floorplan/north_swapped.txt" $(CHECK) > $(BUILD)/flow/check_fault.log 2>&1
	grep -q 'FAIL pins: north order' $(BUILD)/flow/check_fault.log
	@echo "check_floorplan refused tests/cases/floorplan/north_swapped.txt"

ci-flow: check-floorplan check-floorplan-narrow check-floorplan-fault
	$(MAKE) --no-print-directory compare-pins compare-pins-fault PIN_STAGE=$(CHECK_STAGE)
	signoff run signoff/ldec.toml --early $(LDEC)/3_3_place_gp.odb
	signoff run signoff/ldec_narrow.toml --early $(NARROW)/3_3_place_gp.odb

# The feed points follow the M9 straps of each outline.
power-sources: $(LDEC)/2_floorplan.odb $(NARROW)/2_floorplan.odb
	POWER_ARGS="-floorplan $(LDEC)/2_floorplan.odb -config signoff/ldec.toml" \
	    openroad -no_splash -no_init -exit -threads 1 scripts/power_sources.tcl
	POWER_ARGS="-floorplan $(NARROW)/2_floorplan.odb -config signoff/ldec_narrow.toml" \
	    openroad -no_splash -no_init -exit -threads 1 scripts/power_sources.tcl

clean-flow:
	rm -rf $(WORK_HOME)
