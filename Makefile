# ======================================================================
# Makefile    Build, flow and checks of sfb_chip
# ======================================================================

DESIGN       := sfb_chip
THREADS      ?= 8

# Speed grade: 133 is the released part, 150 the 150 MHz grade. Each grade
# has its own design description, sign-off configuration and build folder.
# Both clock tree stages draw the trunk at full width, so the trunk stage
# leaves the timing stage's database byte for byte as it was, and each
# grade is signed off in its own configuration. The trunk ECO configuration
# belongs to the layouts of releases 1.1 to 2.0, built from their commits.
GRADE        ?= 133
ifeq ($(GRADE),133)
NAME         := $(DESIGN)
DESIGN_JSON  ?= design.json
else
NAME         := $(DESIGN)_$(GRADE)
DESIGN_JSON  ?= designs/$(NAME).json
endif
BUILD        ?= build/$(NAME)
CONFIG       := signoff/$(NAME).toml

# The constraints take the core period from the design description.
CORE_PERIOD_NS := $(shell jq -r '.clocks[] | select(.port == "clk_core") | .period_ns' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(CORE_PERIOD_NS),)
$(error $(DESIGN_JSON) gives no clk_core period)
endif

STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs
BLOCK        := flow/$(DESIGN)
LIBRARY      := $(wildcard flow/lib/*.tcl)
SDC          := $(wildcard constraints/*.sdc)

OPENROAD     := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS        := yosys
KLAYOUT      := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

export BUILD THREADS DESIGN_JSON CORE_PERIOD_NS GRADE

.DELETE_ON_ERROR:
.PHONY: model vectors all ci ci-flow synth floorplan scan-cells pdn gplace scan-chains place cts route eco timing trunk final gds views handoff pictures \
	signoff check-floorplan check-floorplan-faults check-routed-layers check-routed-layers-faults \
	check-block-diodes check-block-diodes-faults check-antenna-gds check-antenna-gds-faults check-recommended check-recommended-faults check-mode-timing check-clock-gates check-clock-gates-faults route-bist route-bist-fault check-views check-base-layers early clean FORCE

all: gds

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns only when the hash of its inputs changes: each stamp is
# rewritten only when the new sums differ, so file dates alone move nothing.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); $(1) 2>/dev/null | head -1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	@mkdir -p $(LOGS)
	$(OPENROAD) $(BLOCK)/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
endef

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))

# Timing of every sign-off mode at every corner, each in a session of its
# own, in the ECO, the timing stage and check-mode-timing
MODE_TIMING = $(BLOCK)/mode_timing.tcl $(BLOCK)/mode_session.tcl

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(STAMPS)/synth.sum: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,yosys -V)

$(BUILD)/1_synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }

$(STAMPS)/floorplan.sum: $(BUILD)/1_synth.v $(BLOCK)/setup.tcl $(BLOCK)/floorplan.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call openroad_stage,floorplan)

$(STAMPS)/scan_cells.sum: $(BUILD)/2_floorplan.odb $(BLOCK)/setup.tcl $(BLOCK)/scan_cells.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/2_1_scan_cells.odb: $(STAMPS)/scan_cells.sum
	$(call openroad_stage,scan_cells)

$(STAMPS)/pdn.sum: $(BUILD)/2_1_scan_cells.odb $(BLOCK)/setup.tcl $(BLOCK)/pdn.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call openroad_stage,pdn)

$(STAMPS)/gplace.sum: $(BUILD)/3_pdn.odb $(BLOCK)/setup.tcl $(BLOCK)/place.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/4_gplace.odb: $(STAMPS)/gplace.sum
	$(call openroad_stage,place)

$(STAMPS)/scan_chains.sum: $(BUILD)/4_gplace.odb $(BLOCK)/setup.tcl $(BLOCK)/scan_chains.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/4_1_scan_chains.odb: $(STAMPS)/scan_chains.sum
	$(call openroad_stage,scan_chains)

$(STAMPS)/dplace.sum: $(BUILD)/4_1_scan_chains.odb $(BLOCK)/setup.tcl $(BLOCK)/legalize.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/5_place.odb: $(STAMPS)/dplace.sum
	$(call openroad_stage,legalize)

$(STAMPS)/cts.sum: $(BUILD)/5_place.odb $(BLOCK)/setup.tcl $(BLOCK)/cts.tcl $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sum
	$(call openroad_stage,cts)

$(STAMPS)/route.sum: $(BUILD)/6_cts.odb $(BLOCK)/setup.tcl $(BLOCK)/route.tcl $(BLOCK)/diodes.tcl $(BLOCK)/trunk.py $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

# The router tapers the trunk's wide wires to minimum width near pins. The
# route stage ends by drawing each taper that no pin stub allows at the
# trunk's width, in place, so that no later stage changes the trunk.
$(BUILD)/7_route.odb: $(STAMPS)/route.sum
	$(call openroad_stage,route)
	TRUNK_INPUT=$@ TRUNK_OUTPUT=$@ TRUNK_REPORT=route_trunk.txt openroad -python -no_init -no_splash -exit \
		$(BLOCK)/trunk.py > $(LOGS)/route_trunk.log 2>&1 || { tail -40 $(LOGS)/route_trunk.log; exit 1; }

$(STAMPS)/final.sum: $(BUILD)/7_route.odb $(BLOCK)/setup.tcl $(BLOCK)/eco.tcl $(BLOCK)/diodes.tcl $(BLOCK)/extract.tcl \
		$(MODE_TIMING) $(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/8_eco.odb: $(STAMPS)/final.sum
	$(call openroad_stage,eco)
	mv $(BUILD)/8_final.odb $@

$(STAMPS)/timing.sum: $(BUILD)/8_eco.odb $(BLOCK)/setup.tcl $(BLOCK)/timing.tcl $(BLOCK)/extract.tcl $(MODE_TIMING) \
		$(LIBRARY) $(SDC) FORCE
	$(call stamp,openroad -version)

$(BUILD)/8_timed.odb: $(STAMPS)/timing.sum
	$(call openroad_stage,timing)

# The trunk's pin accesses are drawn by script on the timed database, and
# no router runs after them.
$(STAMPS)/trunk.sum: $(BUILD)/8_timed.odb $(BLOCK)/trunk.py FORCE
	$(call stamp,openroad -version)

$(BUILD)/8_final.odb: $(STAMPS)/trunk.sum
	@mkdir -p $(LOGS)
	openroad -python -no_init -no_splash -exit $(BLOCK)/trunk.py > $(LOGS)/trunk.log 2>&1 || { tail -40 $(LOGS)/trunk.log; exit 1; }

# DEF, merged GDS and fill of one stage's database
define gds_stage
	@mkdir -p $(LOGS)
	DEF_STAGE=$(1) $(OPENROAD) $(BLOCK)/def.tcl > $(LOGS)/def_$(1).log 2>&1 || { tail -20 $(LOGS)/def_$(1).log; exit 1; }
	$(KLAYOUT) -rd routed=$(BUILD)/$(1).def -rd output=$(BUILD)/$(2) -r $(BLOCK)/gds.py \
		> $(LOGS)/gds_$(1).log 2>&1 || { tail -20 $(LOGS)/gds_$(1).log; exit 1; }
	$(KLAYOUT) -rd input=$(BUILD)/$(2) -rd output=$@ -r $(BLOCK)/fill.py \
		> $(LOGS)/fill_$(1).log 2>&1 || { tail -20 $(LOGS)/fill_$(1).log; exit 1; }
endef

$(STAMPS)/gds.sum: $(BUILD)/8_final.odb $(BLOCK)/def.tcl $(BLOCK)/gds.py $(BLOCK)/fill.py FORCE
	$(call stamp,klayout -v)

$(BUILD)/8_final.gds: $(STAMPS)/gds.sum
	$(call gds_stage,8_final,8_1_merged.gds)

# The ECO's start, streamed and filled as the final database is, for the
# base layer check
$(STAMPS)/gds_timed.sum: $(BUILD)/8_timed.odb $(BLOCK)/def.tcl $(BLOCK)/gds.py $(BLOCK)/fill.py FORCE
	$(call stamp,klayout -v)

$(BUILD)/8_timed.gds: $(STAMPS)/gds_timed.sum
	$(call gds_stage,8_timed,8_timed_merged.gds)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# One session a corner, so that each view holds its own corner's delays.
HANDOFF := $(BUILD)/handoff

$(HANDOFF)/sfb_chip_%.lib: $(BUILD)/8_final.odb $(BLOCK)/setup.tcl $(BLOCK)/views.tcl $(BLOCK)/forwarded_model.tcl $(LIBRARY) $(SDC)
	@mkdir -p $(LOGS) $(HANDOFF)
	VIEW_CORNER=$* $(OPENROAD) $(BLOCK)/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

# One session a mode, each writing that mode's constraints as read
$(HANDOFF)/sfb_chip_%.sdc: $(BUILD)/8_final.odb $(BLOCK)/setup.tcl $(BLOCK)/sdc.tcl $(LIBRARY) $(SDC)
	@mkdir -p $(LOGS) $(HANDOFF)
	VIEW_MODE=$* $(OPENROAD) $(BLOCK)/sdc.tcl > $(LOGS)/sdc_$*.log 2>&1 || { tail -20 $(LOGS)/sdc_$*.log; exit 1; }

$(HANDOFF)/sfb_chip.gds: $(BUILD)/8_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Layout pictures of the placed and the routed design for the run records
pictures: $(BUILD)/5_place.odb $(BUILD)/8_final.gds
	DEF_STAGE=5_place $(OPENROAD) $(BLOCK)/def.tcl > $(LOGS)/def_place.log 2>&1
	$(KLAYOUT) -rd layout=$(BUILD)/5_place.def -rd output=runs/$(NAME)_placed.png -r $(BLOCK)/picture.py
	$(KLAYOUT) -rd layout=$(BUILD)/8_final.gds -rd output=runs/$(NAME)_routed.png -r $(BLOCK)/picture.py

views: $(HANDOFF)/sfb_chip_slow.lib $(HANDOFF)/sfb_chip_typ.lib $(HANDOFF)/sfb_chip_fast.lib \
	$(HANDOFF)/sfb_chip_func.sdc $(HANDOFF)/sfb_chip_bist.sdc $(HANDOFF)/sfb_chip_shift.sdc $(HANDOFF)/sfb_chip.gds
handoff: views

synth:       $(BUILD)/1_synth.v
floorplan:   $(BUILD)/2_floorplan.odb
scan-cells:  $(BUILD)/2_1_scan_cells.odb
pdn:         $(BUILD)/3_pdn.odb
gplace:      $(BUILD)/4_gplace.odb
scan-chains: $(BUILD)/4_1_scan_chains.odb
place:       $(BUILD)/5_place.odb
cts:         $(BUILD)/6_cts.odb
route:       $(BUILD)/7_route.odb
eco:         $(BUILD)/8_eco.odb
timing:      $(BUILD)/8_timed.odb
trunk:       $(BUILD)/8_final.odb
final:       $(BUILD)/8_final.odb
gds:         $(BUILD)/8_final.gds

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check-floorplan: $(BUILD)/4_1_scan_chains.odb
	$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 \
		|| { grep -E "^(ok|FAIL|note|FLOOR)" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|FAIL|note|FLOOR)" $(LOGS)/check_floorplan.log

# Clock gates on every clock path of one stage's database: no macro below a
# datapath or bank gate, no register below two gates. The check must fail on
# a macro fed below a datapath gate and on a bank gate clocked from one.
CLOCK_GATE_STAGE ?= 8_final

check-clock-gates: $(BUILD)/$(CLOCK_GATE_STAGE).odb
	@mkdir -p $(LOGS)
	ODB=$< $(OPENROAD) scripts/check_clock_gates.tcl > $(LOGS)/check_clock_gates.log 2>&1 \
		|| { cat $(LOGS)/check_clock_gates.log; exit 1; }
	@cat $(LOGS)/check_clock_gates.log

check-clock-gates-faults: $(BUILD)/$(CLOCK_GATE_STAGE).odb
	@mkdir -p $(LOGS)
	@for fault in macro series; do \
		if ODB=$< CLOCK_GATE_FAULT=$$fault $(OPENROAD) scripts/check_clock_gates.tcl > $(LOGS)/check_clock_gates_$$fault.log 2>&1; then \
			echo "check_clock_gates passed with the fault $$fault"; exit 1; \
		fi; \
		grep -q "^fault $$fault:" $(LOGS)/check_clock_gates_$$fault.log \
			|| { echo "fault $$fault was not injected"; tail -3 $(LOGS)/check_clock_gates_$$fault.log; exit 1; }; \
		grep "^FAIL.*behind" $(LOGS)/check_clock_gates_$$fault.log || { tail -3 $(LOGS)/check_clock_gates_$$fault.log; exit 1; }; \
	done

# Routed signal wiring on the final database, on the limits' top_layer or
# below, then once more with one net redrawn on TopMetal1, which must fail.
check-routed-layers: $(BUILD)/8_final.odb
	@mkdir -p $(LOGS)
	ODB=$< LIMITS=signoff/$(NAME).limits.toml $(OPENROAD) scripts/check_routed_layers.tcl > $(LOGS)/check_routed_layers.log 2>&1 \
		|| { grep -v '^\[' $(LOGS)/check_routed_layers.log | tail -40; exit 1; }
	@grep -v '^\[' $(LOGS)/check_routed_layers.log

check-routed-layers-faults: $(BUILD)/8_final.odb
	@mkdir -p $(LOGS)
	@if ODB=$< LIMITS=signoff/$(NAME).limits.toml ROUTED_LAYERS_FAULT=top $(OPENROAD) scripts/check_routed_layers.tcl \
			> $(LOGS)/check_routed_layers_top.log 2>&1; then \
		echo "check_routed_layers passed with a net on TopMetal1"; exit 1; \
	fi
	@grep -q "^fault top:" $(LOGS)/check_routed_layers_top.log || { echo "the fault was not injected"; exit 1; }
	@grep "^FAIL.*TopMetal1" $(LOGS)/check_routed_layers_top.log || { tail -3 $(LOGS)/check_routed_layers_top.log; exit 1; }

# A diode beside every SRAM input and beside every gate that an SRAM output
# drives, on the final database, then once more with one SRAM input's diode
# taken off its net, which must fail.
check-block-diodes: $(BUILD)/8_final.odb
	@mkdir -p $(LOGS)
	ODB=$< $(OPENROAD) scripts/check_block_diodes.tcl > $(LOGS)/check_block_diodes.log 2>&1 \
		|| { grep -v '^\[' $(LOGS)/check_block_diodes.log | tail -40; exit 1; }
	@grep -v '^\[' $(LOGS)/check_block_diodes.log

check-block-diodes-faults: $(BUILD)/8_final.odb
	@mkdir -p $(LOGS)
	@if ODB=$< BLOCK_DIODES_FAULT=remove $(OPENROAD) scripts/check_block_diodes.tcl \
			> $(LOGS)/check_block_diodes_remove.log 2>&1; then \
		echo "check_block_diodes passed with an SRAM input's diode removed"; exit 1; \
	fi
	@grep -q "^fault remove:" $(LOGS)/check_block_diodes_remove.log || { echo "the fault was not injected"; exit 1; }
	@grep "^FAIL.*no diode" $(LOGS)/check_block_diodes_remove.log || { tail -3 $(LOGS)/check_block_diodes_remove.log; exit 1; }

# The kit's antenna rules as measured on the GDS, where a driver or diode
# counts only from the metal that joins it, and the kit's recommended
# TopMetal2 rules (TM2.bR), which the sign-off decks leave out.
check-antenna-gds: $(BUILD)/8_final.gds
	@mkdir -p $(LOGS)
	bash scripts/antenna_gds.sh $< $(BUILD)/antenna_gds > $(LOGS)/antenna_gds.log 2>&1 \
		|| { tail -40 $(LOGS)/antenna_gds.log; exit 1; }
	@tail -20 $(LOGS)/antenna_gds.log

check-antenna-gds-faults:
	@mkdir -p $(LOGS)
	@if bash scripts/antenna_gds.sh --fault $(BUILD)/antenna_gds_fault > $(LOGS)/antenna_gds_fault.log 2>&1; then \
		echo "antenna_gds passed on a net above the limit"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/antenna_gds_fault.log || { tail -3 $(LOGS)/antenna_gds_fault.log; exit 1; }

check-recommended: $(BUILD)/8_final.gds
	@mkdir -p $(LOGS)
	bash scripts/drc_recommended.sh $< $(BUILD)/drc_recommended > $(LOGS)/drc_recommended.log 2>&1 \
		|| { tail -40 $(LOGS)/drc_recommended.log; exit 1; }
	@tail -20 $(LOGS)/drc_recommended.log

check-recommended-faults:
	@mkdir -p $(LOGS)
	@if bash scripts/drc_recommended.sh --fault $(BUILD)/drc_recommended_fault > $(LOGS)/drc_recommended_fault.log 2>&1; then \
		echo "drc_recommended passed on TopMetal2 lines 3 um apart"; exit 1; \
	fi
	@grep "^FAIL" $(LOGS)/drc_recommended_fault.log || { tail -3 $(LOGS)/drc_recommended_fault.log; exit 1; }

# The flow's own timing of a routed database (MODE_TIMING_ODB, the final
# one unless given) in every mode at every corner, each alone, as the ECO
# and the timing stage time it. It fails on any negative slack; run 63's
# final database, with a hold miss in shift at the fast corner, is the
# input on which it was seen to fail.
MODE_TIMING_ODB ?= $(BUILD)/8_final.odb

check-mode-timing: $(MODE_TIMING_ODB) scripts/check_mode_timing.tcl $(MODE_TIMING)
	@mkdir -p $(LOGS)
	ODB=$(MODE_TIMING_ODB) CHECK_DIR=$(BUILD)/check_mode_timing $(OPENROAD) scripts/check_mode_timing.tcl \
		> $(LOGS)/check_mode_timing.log 2>&1 || { grep -v '^\[' $(LOGS)/check_mode_timing.log | tail -40; exit 1; }
	@grep -v '^\[' $(LOGS)/check_mode_timing.log

# The check must fail on a turned macro and on pads swapped between sides.
check-floorplan-faults: $(BUILD)/4_1_scan_chains.odb
	@for fault in turn swap; do \
		if FLOORPLAN_FAULT=$$fault $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_$$fault.log 2>&1; then \
			echo "check_floorplan passed with the fault $$fault"; exit 1; \
		fi; \
		grep "^FAIL" $(LOGS)/check_floorplan_$$fault.log || { tail -3 $(LOGS)/check_floorplan_$$fault.log; exit 1; }; \
	done

# The LEF against the GDS and the netlist's ports, then each corner's
# Liberty against the flat timing of the netlist and that corner's SPEF,
# one session a corner, then each mode's SDC against the mode's constraints
# on the final database at slow and fast. Every check runs, and any failure
# fails the target.
PYTHON_EXE ?= python3

check-views: views
	@mkdir -p $(LOGS); status=0; \
	$(PYTHON_EXE) scripts/check_views_lef.py $(HANDOFF)/sfb_chip.lef $(HANDOFF)/sfb_chip.gds $(HANDOFF)/sfb_chip.v \
		> $(LOGS)/check_views_lef.log 2>&1 || status=1; \
	cat $(LOGS)/check_views_lef.log; \
	for corner in slow typ fast; do \
		echo; CORNER=$$corner $(OPENROAD) scripts/check_views_lib.tcl > $(LOGS)/check_views_lib_$$corner.log 2>&1 || status=1; \
		grep -v '^\[' $(LOGS)/check_views_lib_$$corner.log; \
	done; \
	for mode in func bist shift; do \
		for corner in slow fast; do \
			echo; MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/check_views_sdc.tcl \
				> $(LOGS)/check_views_sdc_$${mode}_$$corner.log 2>&1 || status=1; \
			grep -v '^\[' $(LOGS)/check_views_sdc_$${mode}_$$corner.log; \
		done; \
	done; \
	exit $$status

# The final GDS against the ECO's start on every layer that the ECO's
# frozen check does not read: those below the metal stack, with their fill
# and texts, and the fill of its frozen metal layers.
check-base-layers: $(BUILD)/8_timed.gds $(BUILD)/8_final.gds
	@mkdir -p $(LOGS)
	$(PYTHON_EXE) scripts/check_base_layers.py --threads 4 --config signoff/$(DESIGN)_trunk_eco.toml $(BUILD)/8_timed.gds $(BUILD)/8_final.gds \
		> $(LOGS)/check_base_layers.log 2>&1 || { cat $(LOGS)/check_base_layers.log; exit 1; }
	@cat $(LOGS)/check_base_layers.log

early: $(BUILD)/4_1_scan_chains.odb
	signoff run $(CONFIG) --early $(BUILD)/4_1_scan_chains.odb -j $(THREADS)

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every stage from a clean build to the GDS, the sign-off command and the
# project's own measurements; each runs even when an earlier one fails, and
# a missing script or input fails. The netlist is written with the GDS.
# The whole run is the grade's own configuration. It judges power and IR
# drop at the configuration's workload, the higher of the two peak loads. A
# second power and IR run gives the traffic load, and power_em judges both
# loads' maps at 1.25 times the higher. The full run, which takes about two
# hours, runs beside the traffic run and the other own checks, and its
# console goes to signoff.log, printed when it ends.
SIGNOFF_RUN      := build/signoff/$(NAME)
TRAFFIC_RUN      := $(BUILD)/signoff_traffic
# The grade's traffic load runs every port at 50 Mbit/s, as its bench does.
ifeq ($(GRADE),133)
TRAFFIC_WORKLOAD := test=workload,seed=1
else
TRAFFIC_WORKLOAD := test=workload,seed=1,spw_bit_ns=20
endif
OWN_CHECKS       := selftest utilization clock_tree clock_gates routed_layers block_diodes antenna_gds recommended \
                    check_views trunk_unchanged scan_shift xprop_sim bist_gatesim bist_fault

run_selftest     = bash scripts/selftest.sh
run_utilization  = ODB=$(BUILD)/8_final.odb $(OPENROAD) scripts/utilization.tcl
run_clock_tree   = (status=0; for corner in slow typ fast; do CORNER=$$corner ODB=$(BUILD)/8_final.odb \
                   SPEF=$(HANDOFF)/sfb_chip_$$corner.spef $(OPENROAD) scripts/clock_tree.tcl || status=1; done; exit $$status)
run_clock_gates  = $(MAKE) --no-print-directory check-clock-gates check-clock-gates-faults
run_routed_layers = $(MAKE) --no-print-directory check-routed-layers check-routed-layers-faults
run_block_diodes = $(MAKE) --no-print-directory check-block-diodes check-block-diodes-faults
run_antenna_gds  = $(MAKE) --no-print-directory check-antenna-gds check-antenna-gds-faults
run_recommended  = $(MAKE) --no-print-directory check-recommended check-recommended-faults
run_check_views  = $(MAKE) --no-print-directory check-views
run_base_layers  = $(MAKE) --no-print-directory check-base-layers
# The trunk stage must leave the timing stage's database unchanged.
run_trunk_unchanged = cmp $(BUILD)/8_timed.odb $(BUILD)/8_final.odb
run_scan_shift   = bash scripts/scan_shift.sh $(BUILD)/8_final.v
run_xprop_sim    = bash scripts/xprop_sim.sh $(BUILD)/8_final.v
run_bist_gatesim = bash scripts/bist_gatesim.sh $(BUILD)/8_final.v
run_bist_fault   = bash scripts/bist_gatesim.sh $(BUILD)/8_final.v --fault u_rxbuf2
run_check        = $(or $(run_$1),false)

signoff: gds views
	@mkdir -p $(LOGS); status=0; \
	signoff run $(CONFIG) -D build=$(BUILD) --record -j $(THREADS) > $(LOGS)/signoff.log 2>&1 & whole=$$!; \
	echo "== traffic power and IR"; \
	signoff run $(CONFIG) -D build=$(BUILD) -D workload=$(TRAFFIC_WORKLOAD) --only power,ir --out $(TRAFFIC_RUN) -j 2 || status=1; \
	$(foreach check,$(OWN_CHECKS),echo "== $(check)"; $(call run_check,$(check)) || { echo "FAILED: $(check)"; status=1; };) \
	wait $$whole || status=1; \
	echo "== sign-off run"; cat $(LOGS)/signoff.log; \
	echo "== power_em"; python3 scripts/power_em.py $(SIGNOFF_RUN) $(TRAFFIC_RUN) || { echo "FAILED: power_em"; status=1; }; \
	exit $$status

ci-flow: $(BUILD)/4_1_scan_chains.odb

# A route table write that completes during BIST must reach later packets
# (DR-24). The fault target clocks the table below the switch's datapath
# gate in a copy of the RTL, and the simulation must then fail.
route-bist:
	bash scripts/route_bist_sim.sh build/route_bist

route-bist-fault:
	@rm -rf build/route_bist_fault && mkdir -p build/route_bist_fault
	cp -r rtl build/route_bist_fault/rtl
	awk '/route_table u_route_table \(/ { table = 1 } table && /\.clk / { sub(/\(clk\)/, "(datapath_clk)"); table = 0 } { print }' \
		rtl/spw_switch.sv > build/route_bist_fault/rtl/spw_switch.sv
	@! cmp -s rtl/spw_switch.sv build/route_bist_fault/rtl/spw_switch.sv || { echo "the fault was not made"; exit 1; }
	@if bash scripts/route_bist_sim.sh --rtl build/route_bist_fault/rtl build/route_bist_fault/build > build/route_bist_fault/sim.log 2>&1; then \
		echo "route_bist_sim passed with the route table below the datapath gate"; exit 1; \
	fi
	@grep "ROUTE_BIST ERROR" build/route_bist_fault/sim.log

# Core periods, then both grades' sources, benches, mutants and coverage
ci:
	python3 scripts/check_core_period.py
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(THREADS)
	signoff run signoff/$(DESIGN)_150.toml --only lock,design,bench,mutants,coverage -j $(THREADS)
	$(MAKE) route-bist
	$(MAKE) route-bist-fault
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-faults
	$(MAKE) check-clock-gates check-clock-gates-faults CLOCK_GATE_STAGE=4_1_scan_chains

# ----------------------------------------------------------------------
# Protocol models and reference vectors (outside CI)
# ----------------------------------------------------------------------

model:
	sh model/run.sh

# The committed vectors must equal the reference model's output.
vectors:
	python3 model/sfb_ref.py --check
	rm -rf $(BUILD)/vectors && mkdir -p $(BUILD)/vectors
	python3 model/sfb_ref.py --write $(BUILD)/vectors
	diff -r -x README.rst tests/cases $(BUILD)/vectors -x checks

clean:
	rm -rf $(BUILD)

FORCE:
