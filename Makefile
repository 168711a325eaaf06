# Hermit-PPU build: synthesis, floorplan, power grid and placement for each level
SHELL := /bin/bash
export TMPDIR := /tmp
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export KIT_DIR := $(CURDIR)/build/kit
THREADS ?= 4
export THREADS

PARTITION := camera_partition
TOP := hermit_ppu

.PHONY: all kit synth-partition place-partition synth-top place-top test lint ci-flow check-floorplan model cases clean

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

# Partition
build/$(PARTITION)/synth.v: $(KIT_DIR)/.done $(RTL_FILES) flow/synth.tcl flow/rtl.f
	mkdir -p build/$(PARTITION)
	LEVEL=$(PARTITION) BUILD_DIR=build/$(PARTITION) RTL_LIST=flow/rtl.f \
	  yosys -q -l build/$(PARTITION)/synth.log -c flow/synth.tcl
synth-partition: build/$(PARTITION)/synth.v

build/$(PARTITION)/2_floorplan.odb: build/$(PARTITION)/synth.v flow/platform.tcl flow/floorplan_partition.tcl flow/pdn_partition.tcl flow/scan_replace.tcl constraints/$(PARTITION).sdc
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/floorplan.log flow/floorplan_partition.tcl

build/$(PARTITION)/3_place.odb: build/$(PARTITION)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	LEVEL=$(PARTITION) openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/place.log flow/place.tcl
place-partition: build/$(PARTITION)/3_place.odb

# Partition views for the top: abstract and one timing model per corner
build/$(PARTITION)/views/.done: build/$(PARTITION)/3_place.odb flow/views.tcl
	mkdir -p build/$(PARTITION)/views
	for corner in SS TT FF; do \
	  LEVEL=$(PARTITION) CORNER=$$corner openroad -exit -no_init -threads $(THREADS) -log build/$(PARTITION)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	touch $@

# Top
build/$(TOP)/synth.v: $(KIT_DIR)/.done $(RTL_FILES) flow/synth.tcl flow/rtl.f
	mkdir -p build/$(TOP)
	LEVEL=$(TOP) BUILD_DIR=build/$(TOP) RTL_LIST=flow/rtl.f \
	  yosys -q -l build/$(TOP)/synth.log -c flow/synth.tcl
synth-top: build/$(TOP)/synth.v

build/$(TOP)/2_floorplan.odb: build/$(TOP)/synth.v build/$(PARTITION)/views/.done flow/platform.tcl flow/floorplan_top.tcl flow/pdn_top.tcl flow/scan_replace.tcl constraints/$(TOP).sdc
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=1 openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/floorplan.log flow/floorplan_top.tcl

build/$(TOP)/3_place.odb: build/$(TOP)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl
	LEVEL=$(TOP) FLOW_GATED_CLOCKS=1 openroad -exit -no_init -threads $(THREADS) -log build/$(TOP)/place.log flow/place.tcl
place-top: build/$(TOP)/3_place.odb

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
