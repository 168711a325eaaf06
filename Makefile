# Hermit-PPU build: synthesis, floorplan, power grid and placement for each level
SHELL := /bin/bash
export TMPDIR := /tmp
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export KIT_DIR := $(CURDIR)/build/kit
THREADS ?= 4
export THREADS
# The detailed router gets its own thread count
ROUTE_THREADS ?= 8
TOP_DRT_END_ITER ?= 30
TOP_ECO_LAST ?= 5_eco2.odb
PYTHON_EXE ?= python3

# Kit views that the GDS is streamed with
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MEMORY_LEFS := $(foreach memory,fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

PARTITION := camera_partition
TOP := hermit_ppu

# The ECO stage in up to four sessions: an attempt whose router stops with DRT-1231 writes the
# database for the next and exits with status 3, and the next routes it in a new session, since the
# router carries its markers from one call to the next within a session (flow/eco.tcl).
# $(1): the stage's variables; $(2): its log without the extension (the first attempt's is $(2).log).
define eco_attempts
for attempt in 1 2 3 4; do \
	  log=$(2).log; [ $$attempt -eq 1 ] || log=$(2)_attempt$$attempt.log; \
	  $(1) ECO_ATTEMPT=$$attempt openroad -exit -no_init -threads $(ROUTE_THREADS) -log $$log flow/eco.tcl; \
	  status=$$?; [ $$status -eq 3 ] || exit $$status; \
	done; exit 1
endef

.PHONY: all kit synth-partition place-partition cts-partition route-partition eco-partition final-partition signoff-partition test-finish-checks synth-top place-top cts-top final-top test lint ci-flow check-floorplan model cases clean

all: place-partition place-top

# Run-time copy of the slow, typical and fast Liberty files (the flow reads them unzipped)
$(KIT_DIR)/.done:
	mkdir -p $(KIT_DIR)/lib
	for f in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,TT,FF}_nldm_2{11120,20122,20123}.lib*; do \
	  name=$$(basename $$f .gz); \
	  if [[ $$f == *.gz ]]; then gunzip -c $$f > $(KIT_DIR)/lib/$$name; else cp $$f $(KIT_DIR)/lib/$$name; fi; \
	done
	cp $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	   $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(KIT_DIR)/lib/
	touch $@
kit: $(KIT_DIR)/.done

RTL_FILES := $(shell cat flow/rtl.f)

# Every RTL file reaches both levels' synthesis, so a netlist replaces the previous one only when
# its text changed, and the stages after it are not redone for an edit that leaves it as it was
define replace_if_changed
if cmp -s $(1)/synth.v $(2)/synth.v; then echo "synthesis: netlist unchanged"; else mv $(1)/synth.v $(1)/synth_stat.txt $(2)/; fi
endef

# Partition
build/$(PARTITION)/synth.stamp: $(KIT_DIR)/.done $(RTL_FILES) flow/synth.tcl flow/rtl.f
	mkdir -p build/$(PARTITION)/synth_new
	LEVEL=$(PARTITION) BUILD_DIR=build/$(PARTITION)/synth_new RTL_LIST=flow/rtl.f \
	  yosys -q -l build/$(PARTITION)/synth.log -c flow/synth.tcl
	$(call replace_if_changed,build/$(PARTITION)/synth_new,build/$(PARTITION))
	touch $@
build/$(PARTITION)/synth.v: build/$(PARTITION)/synth.stamp ;
synth-partition: build/$(PARTITION)/synth.v

build/$(PARTITION)/2_floorplan.odb: build/$(PARTITION)/synth.v flow/platform.tcl flow/floorplan_partition.tcl flow/pdn_partition.tcl flow/scan_replace.tcl constraints/$(PARTITION).sdc
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/floorplan.log flow/floorplan_partition.tcl

build/$(PARTITION)/3_place.odb: build/$(PARTITION)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/place.log flow/place.tcl
place-partition: build/$(PARTITION)/3_place.odb

# Partition clock tree, routing and final layout
build/$(PARTITION)/4_cts.odb: build/$(PARTITION)/3_place.odb flow/cts.tcl
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/cts.log flow/cts.tcl
cts-partition: build/$(PARTITION)/4_cts.odb

build/$(PARTITION)/5_1_grt.odb: build/$(PARTITION)/4_cts.odb flow/route.tcl
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(PARTITION)/route.log flow/route.tcl

build/$(PARTITION)/5_route.odb: build/$(PARTITION)/5_1_grt.odb flow/route_detail.tcl
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(PARTITION)/route_detail.log flow/route_detail.tcl
route-partition: build/$(PARTITION)/5_route.odb

build/$(PARTITION)/5_eco.odb: build/$(PARTITION)/5_route.odb flow/extract.tcl flow/eco.tcl
	mkdir -p build/$(PARTITION)/eco
	LEVEL=$(PARTITION) DATABASE=5_route.odb SPEF=build/$(PARTITION)/eco/routed.spef openroad -exit -no_init -threads $(THREADS) \
	  -log build/$(PARTITION)/extract.log flow/extract.tcl
	$(call eco_attempts,LEVEL=$(PARTITION),build/$(PARTITION)/eco)
eco-partition: build/$(PARTITION)/5_eco.odb

build/$(PARTITION)/final.odb: build/$(PARTITION)/5_eco.odb flow/finish.tcl flow/check_supplies.tcl
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/finish.log flow/finish.tcl

build/$(PARTITION)/final.gds: build/$(PARTITION)/final.odb flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def build/$(PARTITION)/final.def --top $(PARTITION) --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) --gds $(CELL_GDS) --abstract 'fakeram.*'
final-partition: build/$(PARTITION)/final.odb build/$(PARTITION)/final.gds

# The whole sign-off of the partition; it takes a while, so it is not part of CI
signoff-partition: build/$(PARTITION)/final.odb build/$(PARTITION)/final.gds
	signoff run signoff/$(PARTITION).toml --out build/signoff/$(PARTITION)

# The final stage's own checks, each shown failing on a damaged input
test-finish-checks: build/$(PARTITION)/final.odb build/$(PARTITION)/final.gds
	mkdir -p build/check
	printf '%s\n' 'read_db build/$(PARTITION)/final.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] { if {[string match FILLER* [[$$inst getMaster] getName]]} { [$$inst findITerm VSS] disconnect; break } }' \
	  'write_db build/check/supply_cut.odb' | openroad -exit -no_init
	DB=build/check/supply_cut.odb LEVEL=$(PARTITION) openroad -exit -no_init flow/check_supplies.tcl > build/check/supply_cut.log 2>&1; test $$? -ne 0
	grep -q "1 instances are not on both VDD and VSS" build/check/supply_cut.log
	$(PYTHON_EXE) flow/stream_gds.py --def build/$(PARTITION)/final.def --top $(PARTITION) --out build/check/missing_cells.gds \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) --gds $(firstword $(CELL_GDS)) --abstract 'fakeram.*' > build/check/missing_cells.log 2>&1; test $$? -ne 0
	grep -q "has no layout in the GDS files" build/check/missing_cells.log
	test ! -e build/check/missing_cells.gds
	@echo "test-finish-checks: both checks fail on damaged inputs"

# Views of the placed partition, for the early check of the top in CI, which does not route
.PHONY: placed-views
placed-views: build/$(PARTITION)/3_place.odb flow/views.tcl
	mkdir -p build/$(PARTITION)/views
	for corner in SS TT FF; do \
	  LEVEL=$(PARTITION) CORNER=$$corner VIEW_DATABASE=3_place.odb openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/views_placed_$$corner.log flow/views.tcl || exit 1; \
	done

# Partition views for the top: abstract and one timing model per corner, from the routed layout
build/$(PARTITION)/views/.done: build/$(PARTITION)/final.odb flow/views.tcl
	mkdir -p build/$(PARTITION)/views
	for corner in SS TT FF; do \
	  LEVEL=$(PARTITION) CORNER=$$corner openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	touch $@

# Top
build/$(TOP)/synth.stamp: $(KIT_DIR)/.done $(RTL_FILES) flow/synth.tcl flow/rtl.f
	mkdir -p build/$(TOP)/synth_new
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP)/synth_new RTL_LIST=flow/rtl.f \
	  yosys -q -l build/$(TOP)/synth.log -c flow/synth.tcl
	$(call replace_if_changed,build/$(TOP)/synth_new,build/$(TOP))
	touch $@
build/$(TOP)/synth.v: build/$(TOP)/synth.stamp ;
synth-top: build/$(TOP)/synth.v

build/$(TOP)/2_floorplan.odb: build/$(TOP)/synth.v build/$(PARTITION)/views/.done flow/platform.tcl flow/floorplan_top.tcl flow/pdn_top.tcl flow/scan_replace.tcl constraints/$(TOP).sdc
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=free openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/floorplan.log flow/floorplan_top.tcl

build/$(TOP)/3_place.odb: build/$(TOP)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=free openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/place.log flow/place.tcl
place-top: build/$(TOP)/3_place.odb

build/$(TOP)/4_1_tree.odb: build/$(TOP)/3_place.odb flow/cts_top.tcl constraints/$(TOP).sdc
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=named openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/cts_tree.log flow/cts_top.tcl

build/$(TOP)/4_2_balanced.odb: build/$(TOP)/4_1_tree.odb build/$(PARTITION)/views/.done flow/cts_top_balance.tcl
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=free openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/cts_balance.log flow/cts_top_balance.tcl

build/$(TOP)/4_cts.odb: build/$(TOP)/4_2_balanced.odb flow/cts_top_repair.tcl
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=free openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/cts.log flow/cts_top_repair.tcl
cts-top: build/$(TOP)/4_cts.odb

build/$(TOP)/5_1_grt.odb: build/$(TOP)/4_cts.odb flow/route.tcl
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=free openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(TOP)/route.log flow/route.tcl

# The top's router converged to about a dozen violations by its 30th iteration and then spent hours
# on them (runs/top_route_1.rst): it stops there, and the ECO stage's routing pass takes them on.
build/$(TOP)/5_route.odb: build/$(TOP)/5_1_grt.odb flow/route_detail.tcl
	LEVEL=$(TOP) DRT_END_ITER=$(TOP_DRT_END_ITER) openroad -exit -no_init -threads $(ROUTE_THREADS) -log build/$(TOP)/route_detail.log flow/route_detail.tcl

build/$(TOP)/5_eco.odb: build/$(TOP)/5_route.odb flow/extract.tcl flow/eco.tcl flow/clock_leaves.tcl flow/scan_enable_tree.tcl
	mkdir -p build/$(TOP)/eco
	LEVEL=$(TOP) DATABASE=5_route.odb SPEF=build/$(TOP)/eco/routed.spef openroad -exit -no_init -threads $(THREADS) \
	  -log build/$(TOP)/extract.log flow/extract.tcl
	$(call eco_attempts,LEVEL=$(TOP) FLOW_GATED_CLOCKS=free DRT_END_ITER=$(TOP_DRT_END_ITER),build/$(TOP)/eco)

# A second ECO round on the first one's routed wires, extracted as sign-off extracts them (cut
# resistances included) and timed at the typical corner too: hold, slew, clock leaves over 55 ps at
# the typical corner, and chain ends on synchronisers' registers (top_signoff_3 failed all four)
build/$(TOP)/5_eco2.odb: build/$(TOP)/5_eco.odb build/$(PARTITION)/views/.done flow/extract.tcl flow/eco.tcl flow/clock_leaves.tcl flow/chain_ends.tcl flow/port_skew.tcl flow/scan_enable_tree.tcl
	mkdir -p build/$(TOP)/eco2
	LEVEL=$(TOP) DATABASE=5_eco.odb SPEF=build/$(TOP)/eco2/routed.spef CUT_RESISTANCES=1 openroad -exit -no_init -threads $(THREADS) \
	  -log build/$(TOP)/extract2.log flow/extract.tcl
	$(call eco_attempts,LEVEL=$(TOP) ECO_ROUND=2 CORNERS="SS TT FF" FLOW_GATED_CLOCKS=free DRT_END_ITER=$(TOP_DRT_END_ITER),build/$(TOP)/eco2)

# A third round repeats the second's repairs on its routed wires, extracted the same way, and routes
# again the nets of any violations that the second round's router left. The finish stage reads the
# last round that TOP_ECO_LAST names.
build/$(TOP)/5_eco3.odb: build/$(TOP)/5_eco2.odb flow/extract.tcl flow/eco.tcl flow/clock_leaves.tcl flow/chain_ends.tcl flow/port_skew.tcl flow/scan_enable_tree.tcl
	mkdir -p build/$(TOP)/eco3
	LEVEL=$(TOP) DATABASE=5_eco2.odb SPEF=build/$(TOP)/eco3/routed.spef CUT_RESISTANCES=1 openroad -exit -no_init -threads $(THREADS) \
	  -log build/$(TOP)/extract3.log flow/extract.tcl
	$(call eco_attempts,LEVEL=$(TOP) ECO_ROUND=3 CORNERS="SS TT FF" FLOW_GATED_CLOCKS=free DRT_END_ITER=$(TOP_DRT_END_ITER),build/$(TOP)/eco3)
build/$(TOP)/final.odb: build/$(TOP)/$(TOP_ECO_LAST) flow/finish.tcl flow/check_supplies.tcl
	LEVEL=$(TOP) FINISH_INPUT=$(TOP_ECO_LAST) openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/finish.log flow/finish.tcl

# The top's GDS takes each partition's layout from the partition's own GDS
build/$(TOP)/final.gds: build/$(TOP)/final.odb build/$(PARTITION)/final.gds flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py --def build/$(TOP)/final.def --top $(TOP) --out $@ \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MEMORY_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	  build/$(PARTITION)/views/$(PARTITION).lef --gds $(CELL_GDS) --abstract 'fakeram.*' \
	  --block $(PARTITION)=build/$(PARTITION)/final.gds
final-top: build/$(TOP)/final.odb build/$(TOP)/final.gds

# Checks of the project's own
check-floorplan: build/$(PARTITION)/3_place.odb
	openroad -exit -no_init -python flow/check_floorplan.py build/$(PARTITION)/3_place.odb

model:
	python3 refmodel/make_cases.py

clean:
	rm -rf build/$(PARTITION) build/$(TOP)

# Placed partition against its constraints, legality and supplies, once per mode
.PHONY: check-placed
check-placed: build/$(PARTITION)/3_place.odb
	status=0; \
	for mode in func shift capture mbist; do \
	  LEVEL=$(PARTITION) SIGNOFF_MODE=$$mode CORNER=SS openroad -exit -no_init -threads $(THREADS) \
	    -log build/$(PARTITION)/check_placed_$$mode.log flow/check_placed.tcl || status=1; \
	done; \
	exit $$status

# The flow part of CI: the partition through placement and its checks
ci-flow: check-floorplan check-placed

# Clock controller: shift, capture and shift entered at each counter phase, with the closed rounds
unit-clock:
	mkdir -p build/unit
	iverilog -g2012 -o build/unit/clock_control.vvp tests/unit/clock_control_tb.sv tests/unit/kit_cell_models.sv rtl/common/clock_gate.sv rtl/common/clock_mux.sv rtl/test/clock_control.sv
	vvp -n build/unit/clock_control.vvp | tee build/unit/clock_control.log
	grep -q "^PASS clock_control_tb" build/unit/clock_control.log

# TAP: reset by trst_n with tck stopped, state machine, instructions and data registers
unit-tap:
	mkdir -p build/unit
	iverilog -g2012 -o build/unit/tap_controller.vvp tests/unit/tap_controller_tb.sv rtl/test/tap_controller.sv rtl/common/sync_2ff.sv
	vvp -n build/unit/tap_controller.vvp | tee build/unit/tap_controller.log
	grep -q "^PASS tap_controller_tb" build/unit/tap_controller.log

# Proofs that four surviving mutants change no output in use
.PHONY: formal
formal:
	python3 tests/formal/run.py --work build/formal

# Physical checks of the project's own, each on a database given by path
PARTITION_DB ?= build/$(PARTITION)/final.odb
TOP_DB ?= build/$(TOP)/final.odb
PAINT_ACTIVITY ?= build/activity/painting.saif
SHIFT_ACTIVITY ?= build/activity/shift.saif
ACTIVITY_SCOPE ?= hermit_ppu_tb/dut
PARTITION_SCOPE ?= $(ACTIVITY_SCOPE)/u_camera0
CHECK_DIR := build/checks
.PHONY: check-physical check-physical-partition check-physical-top check-shift-clocks check-ir-partition check-ir-top \
	check-flat-timing check-flat-timing-partition check-scan-inputs test-physical

check-physical-partition: $(KIT_DIR)/.done
	openroad -exit -no_init -python flow/checks/physical.py $(PARTITION_DB)

check-physical-top: $(KIT_DIR)/.done
	openroad -exit -no_init -python flow/checks/physical.py $(TOP_DB) --partition $(PARTITION_DB)

check-shift-clocks: $(KIT_DIR)/.done
	python3 flow/checks/shift_clocks.py --partition $(PARTITION_DB) --top $(TOP_DB) --out $(CHECK_DIR)/shift_clocks

check-ir-partition: $(KIT_DIR)/.done
	python3 flow/checks/ir_drop.py $(PARTITION) $(PARTITION_DB) --out $(CHECK_DIR)/ir \
	  $(if $(PAINT_ACTIVITY),--painting $(PAINT_ACTIVITY) --painting-scope $(PARTITION_SCOPE)) \
	  $(if $(SHIFT_ACTIVITY),--shift $(SHIFT_ACTIVITY) --shift-scope $(PARTITION_SCOPE))

check-ir-top: $(KIT_DIR)/.done
	python3 flow/checks/ir_drop.py $(TOP) $(TOP_DB) --out $(CHECK_DIR)/ir --partition-result $(CHECK_DIR)/ir/$(PARTITION).json \
	  $(if $(PAINT_ACTIVITY),--painting $(PAINT_ACTIVITY) --painting-scope $(ACTIVITY_SCOPE)) \
	  $(if $(SHIFT_ACTIVITY),--shift $(SHIFT_ACTIVITY) --shift-scope $(ACTIVITY_SCOPE))

# Flat timing reads the netlists and parasitics that a whole sign-off run writes under build/signoff
check-flat-timing: $(KIT_DIR)/.done
	python3 flow/checks/flat_timing.py --design $(TOP) --level $(TOP)=build/signoff/$(TOP) \
	  --level $(PARTITION)=build/signoff/$(PARTITION) --references --out $(CHECK_DIR)/flat_timing

# The premise of the functional modes' setup false path from the scan inputs, on the same netlists
check-scan-inputs: $(KIT_DIR)/.done
	python3 flow/checks/scan_inputs.py --design $(TOP) --level $(TOP)=build/signoff/$(TOP) \
	  --level $(PARTITION)=build/signoff/$(PARTITION) --modes func,mbist --out $(CHECK_DIR)/scan_inputs

check-flat-timing-partition: $(KIT_DIR)/.done
	python3 flow/checks/flat_timing.py --design $(PARTITION) --level $(PARTITION)=build/signoff/$(PARTITION) \
	  --out $(CHECK_DIR)/flat_timing

# Every check runs even after one fails; the partition's IR result feeds the top's
check-physical:
	status=0; \
	for target in check-physical-partition check-physical-top check-shift-clocks check-ir-partition check-ir-top check-flat-timing check-scan-inputs; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The checks against damaged databases and small cases
test-physical: $(KIT_DIR)/.done
	python3 -m pytest -q -p no:cacheprovider --basetemp=$(CHECK_DIR)/pytest tests/test_physical_checks.py

# Netlist simulations of the project's own: shift through every chain, shift, capture and shift from
# each counter phase (top only), and the four-state start of a level, on the RTL too
LEVEL ?= $(TOP)
NETLIST_NAME ?= final.v
NETLIST ?= build/$(LEVEL)/$(NETLIST_NAME)
PARTITION_NETLIST ?= build/$(PARTITION)/$(notdir $(NETLIST))
NETLIST_ARGUMENTS = --level $(LEVEL) --netlist $(NETLIST) $(if $(filter $(TOP),$(LEVEL)),--partition-netlist $(PARTITION_NETLIST))
.PHONY: scan-sim capture-sim reset-sim reset-sim-rtl netlist-sim test-netlist

scan-sim: $(KIT_DIR)/.done
	python3 tests/netlist/scan_sim.py $(NETLIST_ARGUMENTS)

capture-sim: $(KIT_DIR)/.done
	python3 tests/netlist/capture_sim.py --netlist $(NETLIST) --partition-netlist $(PARTITION_NETLIST)

reset-sim: $(KIT_DIR)/.done
	python3 tests/netlist/reset_sim.py $(NETLIST_ARGUMENTS)

reset-sim-rtl: $(KIT_DIR)/.done
	python3 tests/netlist/reset_sim.py --level $(LEVEL) --rtl

# Every simulation of both levels, continuing after a failure
netlist-sim:
	status=0; \
	for level in $(PARTITION) $(TOP); do \
	  for target in scan-sim reset-sim reset-sim-rtl; do \
	    $(MAKE) --no-print-directory $$target LEVEL=$$level NETLIST=build/$$level/$(NETLIST_NAME) || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory capture-sim LEVEL=$(TOP) NETLIST=build/$(TOP)/$(NETLIST_NAME) || status=1; \
	exit $$status

# The simulations against damaged copies of the netlists
test-netlist: $(KIT_DIR)/.done
	python3 -m pytest -q -rs -p no:cacheprovider --basetemp=build/netlist_sim/pytest tests/test_netlist_checks.py

# The whole sign-off: every level from synthesis to GDS, the sign-off command on each, and the
# project's own scripts
.PHONY: signoff signoff-top
signoff-top: build/$(TOP)/final.odb build/$(TOP)/final.gds
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP)

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-partition || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory netlist-sim || status=1; \
	$(MAKE) --no-print-directory check-physical || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	exit $$status

# Workload activity for the IR checks, from the gate-level netlists. Each file names the design
# hermit_ppu_tb/dut, so it serves the top and, under u_camera0, the partition.
ACTIVITY_NETLIST ?= build/$(TOP)/final.v
ACTIVITY_PARTITION_NETLIST ?= build/$(PARTITION)/final.v
ACTIVITY_INPUTS := $(KIT_DIR)/.done $(ACTIVITY_NETLIST) $(ACTIVITY_PARTITION_NETLIST) tests/netlist/activity.py \
	tests/netlist/netlist.py tests/netlist/cell_models.sv $(wildcard macros/*.sv)
.PHONY: activity activity-painting activity-shift

build/activity/painting.saif: $(ACTIVITY_INPUTS) tests/netlist/painting_activity.py tests/netlist/painting_window.sv \
		$(wildcard tb/*.sv) $(wildcard tests/cases/workload/*)
	python3 tests/netlist/painting_activity.py --netlist $(ACTIVITY_NETLIST) \
	  --partition-netlist $(ACTIVITY_PARTITION_NETLIST) --out $@

build/activity/shift.saif: $(ACTIVITY_INPUTS) tests/netlist/scan_sim.py tests/netlist/shift_window.sv \
		tests/netlist/hermit_ppu_scan_tb.sv
	python3 tests/netlist/scan_sim.py --level $(TOP) --netlist $(ACTIVITY_NETLIST) \
	  --partition-netlist $(ACTIVITY_PARTITION_NETLIST) --out build/activity/shift --activity $@

activity-painting: build/activity/painting.saif
activity-shift: build/activity/shift.saif
activity: activity-painting activity-shift

check-ir-partition check-ir-top: $(PAINT_ACTIVITY) $(SHIFT_ACTIVITY)
