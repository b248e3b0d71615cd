# Torusknot-CCM implementation flow
#
#   make port-synth port-floorplan port-pdn port-scan port-place port-cts port-grt port-route port-eco port-eco-vt port-final port-abstract
#   make top-synth top-floorplan top-pdn top-scan top-place top-cts top-grt top-route top-eco top-eco-vt top-final top-abstract
#   make check-floorplan
#   make signoff
#
# Each stage keeps a hash of its inputs (sources, scripts, settings and the
# previous stage's hash) in build/LEVEL/STAGE.hash and runs again only when
# that hash changes, so an edit restarts the flow at the first stage that
# reads the edited file. The top's settings of one stage on (clock tree,
# global route, detailed route, ECO) are in flow/ccm_top/settings_STAGE.tcl,
# hashed into that stage, and the stages after it through its hash.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
NUM_CORES ?= 8
# Threads of each level's OpenROAD stages, pinned, since a stage repeats
# exactly only at the same thread count. The partition runs beside the
# top's synthesis and placement, so the two together stay within 12 cores.
CORES_ccm_port ?= 4
CORES_ccm_top ?= $(NUM_CORES)
# The top's detailed route runs alone and takes most of a top rebuild
# (five hours at 8 threads, 42 GB at its peak), so it has a count of its own
CORES_ccm_top_route ?= 12
BUILD := build

# Synthesis maps no flop to DFFHQx4, which has no scan twin. The platform
# sets DONT_USE_CELLS with '=', so only the command line can add to it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

COMMON_RTL := $(filter-out %/ccm_sram_64x256.sv %/ccm_sram_256x64.sv,$(sort $(wildcard rtl/common/*.sv)))
PORT_SOURCES := $(COMMON_RTL) $(sort $(wildcard rtl/port/*.sv))
TOP_SOURCES := $(PORT_SOURCES) $(wildcard rtl/common/ccm_sram_*.sv) $(sort $(wildcard rtl/top/*.sv))

STAGE_SCRIPTS := flow/scripts/setup.tcl

# Hash of a list of files into $(1), rewritten only when it changes
define update_hash
	@mkdir -p $(dir $(1))
	@new=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	if [ "$$new" != "$$(cat $(1) 2>/dev/null)" ]; then echo "$$new" > $(1); echo "$(1): inputs changed"; fi
endef

# One OpenROAD stage: $(1) level, $(2) stage script, $(3) log name, $(4)
# more environment, $(5) threads if not the level's
define openroad_stage
	@mkdir -p $(BUILD)/$(1)/logs
	$(4) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$(or $(5),$(CORES_$(1))) FLOW_HOME=$(FLOW_HOME) \
	/usr/bin/time -f "$(1) $(3): %e s wall, %M KB peak" -a -o $(BUILD)/$(1)/times.log \
	$(OPENROAD) -no_init -threads $(or $(5),$(CORES_$(1))) -exit flow/scripts/$(2) 2>&1 | tee $(BUILD)/$(1)/logs/$(3).log > /dev/null
	@tail -1 $(BUILD)/$(1)/times.log
endef

# ORFS synthesis of one level. Its steps share files in the results
# folder, so its make runs one job at a time under a parallel make.
# Arguments: $(1) level, $(2) extra variables
define orfs_synth
	rm -rf $(BUILD)/$(1)/orfs
	@mkdir -p $(BUILD)/$(1)/reports
	/usr/bin/time -f "$(1) synth: %e s wall, %M KB peak" -a -o $(BUILD)/$(1)/times.log \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	    FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs NUM_CORES=$(CORES_$(1)) \
	    "DONT_USE_CELLS=$(DONT_USE_CELLS)" $(2) synth > $(BUILD)/$(1)/synth.log 2>&1
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(BUILD)/$(1)/1_synth.v
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/reports/synth_stat.txt
	@tail -1 $(BUILD)/$(1)/times.log
endef

.PHONY: FORCE all port top check-floorplan check-floorplan-cases clean-port clean-top \
        port-synth port-floorplan port-pdn port-scan port-place port-cts port-grt port-route port-final port-abstract \
        port-abstract-grt port-eco top-eco port-eco-vt top-eco-vt \
        top-synth top-floorplan top-pdn top-scan top-place top-cts top-grt top-route top-final top-abstract

all: port top
port: port-final port-abstract
top: top-final top-abstract

# ---------------------------------------------------------------- ccm_port
P := $(BUILD)/ccm_port

$(P)/synth.hash: FORCE
	$(call update_hash,$@,$(PORT_SOURCES) flow/ccm_port/config.mk constraints/ccm_port.func.sdc)
$(P)/1_synth.v: $(P)/synth.hash
	$(call orfs_synth,ccm_port)

# The floorplan hashes the netlist itself, so a resynthesis that gives the
# same netlist stops there.
$(P)/floorplan.hash: $(P)/1_synth.v FORCE
	$(call update_hash,$@,$(P)/1_synth.v $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl \
	    flow/scripts/floorplan.tcl flow/scripts/floorplan_ccm_port.tcl flow/scripts/pins_ccm_port.tcl)
$(P)/2_1_floorplan.odb: $(P)/floorplan.hash
	$(call openroad_stage,ccm_port,floorplan.tcl,2_1_floorplan)

$(P)/pdn.hash: $(P)/floorplan.hash FORCE
	$(call update_hash,$@,$(P)/floorplan.hash $(STAGE_SCRIPTS) flow/scripts/pdn.tcl)
$(P)/2_2_pdn.odb: $(P)/pdn.hash $(P)/2_1_floorplan.odb
	$(call openroad_stage,ccm_port,pdn.tcl,2_2_pdn)

$(P)/scan.hash: $(P)/pdn.hash FORCE
	$(call update_hash,$@,$(P)/pdn.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/scan.tcl flow/scripts/clock_source.tcl)
$(P)/2_3_scan.odb: $(P)/scan.hash $(P)/2_2_pdn.odb
	$(call openroad_stage,ccm_port,scan.tcl,2_3_scan)

$(P)/place.hash: $(P)/scan.hash FORCE
	$(call update_hash,$@,$(P)/scan.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/place.tcl \
	    constraints/ccm_port.func.sdc)
$(P)/3_place.odb: $(P)/place.hash $(P)/2_3_scan.odb
	$(call openroad_stage,ccm_port,place.tcl,3_place)

# Clock trees, routing and the final views. Each stage is then timed once
# a corner, in a session of its own.
define corner_timing
	for corner in slow fast; do \
	    $(3) STAGE=$(2) CORNER_VIEW=$$corner LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NUM_CORES=$(CORES_$(1)) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -threads $(CORES_$(1)) -exit flow/scripts/corner_timing.tcl \
	    > $(BUILD)/$(1)/logs/$(2)_$$corner.log 2>&1; \
	    cat $(BUILD)/$(1)/reports/$(2)_$${corner}_timing.txt; \
	    if [ $(1) = ccm_port ]; then cat $(BUILD)/$(1)/reports/$(2)_$${corner}_tx_window.txt; fi; \
	done
endef

$(P)/cts.hash: $(P)/place.hash FORCE
	$(call update_hash,$@,$(P)/place.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/cts.tcl flow/scripts/scan_restitch.tcl \
	    flow/scripts/report_timing.tcl constraints/ccm_port.func.sdc)
$(P)/4_cts.odb: $(P)/cts.hash $(P)/3_place.odb
	$(call openroad_stage,ccm_port,cts.tcl,4_cts)
	$(call corner_timing,ccm_port,4_cts)

$(P)/grt.hash: $(P)/cts.hash FORCE
	$(call update_hash,$@,$(P)/cts.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/grt.tcl \
	    flow/scripts/report_timing.tcl constraints/ccm_port.func.sdc)
$(P)/5_1_grt.odb: $(P)/grt.hash $(P)/4_cts.odb
	$(call openroad_stage,ccm_port,grt.tcl,5_1_grt)

$(P)/route.hash: $(P)/grt.hash FORCE
	$(call update_hash,$@,$(P)/grt.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/detail_route.tcl)
$(P)/5_route.odb: $(P)/route.hash $(P)/5_1_grt.odb
	$(call openroad_stage,ccm_port,detail_route.tcl,5_2_route)
	$(call corner_timing,ccm_port,5_route)

$(P)/eco.hash: $(P)/route.hash FORCE
	$(call update_hash,$@,$(P)/route.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/eco.tcl \
	    flow/scripts/report_timing.tcl constraints/ccm_port.func.sdc)
$(P)/5_3_eco.odb: $(P)/eco.hash $(P)/5_route.odb
	$(call openroad_stage,ccm_port,eco.tcl,5_3_eco_extract,ECO_STEP=extract)
	$(call openroad_stage,ccm_port,eco.tcl,5_3_eco)

# Setup misses that the ECO's reroute leaves, mended by Vt swaps alone
$(P)/eco_vt.hash: $(P)/eco.hash FORCE
	$(call update_hash,$@,$(P)/eco.hash $(STAGE_SCRIPTS) flow/ccm_port/settings.tcl flow/scripts/eco_vt.tcl \
	    flow/scripts/report_timing.tcl constraints/ccm_port.func.sdc)
$(P)/5_4_eco_vt.odb: $(P)/eco_vt.hash $(P)/5_3_eco.odb
	$(call openroad_stage,ccm_port,eco_vt.tcl,5_4_eco_vt)

$(P)/final.hash: $(P)/eco_vt.hash FORCE
	$(call update_hash,$@,$(P)/eco_vt.hash $(STAGE_SCRIPTS) flow/scripts/final.tcl)
$(P)/6_final.odb: $(P)/final.hash $(P)/5_4_eco_vt.odb
	$(call openroad_stage,ccm_port,final.tcl,6_final)
	$(call corner_timing,ccm_port,6_final)

# GDS from the final DEF by the flow's KLayout streaming. The technology
# file names its LEFs relative to the DEF's folder, or the vias are lost.
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) level, $(2) more LEFs, $(3) more GDS. The kit has no GDS of its
# fakeram SRAMs, only their LEFs, and streams them as empty cells, as its
# platform settings allow (GDS_ALLOW_EMPTY).
define gds_stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
	    --output $(BUILD)/$(1)/klayout.lyt --lef-files $(ASAP7_LEFS) $(2) --reference-dir $(BUILD)/$(1) \
	    --map-files $(wildcard $(ASAP7)/*map)
	/usr/bin/time -f "$(1) gds: %e s wall, %M KB peak" -a -o $(BUILD)/$(1)/times.log \
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/6_final.def -rd in_files="$(ASAP7_GDS) $(3)" \
	    -rd seal_file="" -rd out_file=$(BUILD)/$(1)/6_final.gds -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1
	@tail -1 $(BUILD)/$(1)/times.log
endef

$(P)/6_final.gds: $(P)/6_final.odb
	$(call gds_stream,ccm_port)

# Abstracts of the partition for the top, one session a corner: $(1) stage,
# $(2) folder, $(3) corners if not all three. The placed views serve the top's synthesis and placement, so
# those need no routed partition; the routed views serve the rest.
define port_abstract
	@mkdir -p $(2)
	for corner in $(or $(3),slow fast typical); do \
	    ABSTRACT_STAGE=$(1) ABSTRACT_DIR=$(2) CORNER_VIEW=$$corner LEVEL=ccm_port BUILD_DIR=$(P) NUM_CORES=4 \
	    FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "ccm_port abstract $(1) $$corner: %e s wall, %M KB peak" -a -o $(P)/times.log \
	    $(OPENROAD) -no_init -threads 4 -exit flow/scripts/abstract.tcl 2>&1 | tee $(P)/logs/abstract_$(1)_$$corner.log > /dev/null; \
	done
endef

# The top's synthesis keeps the partition a black box and maps none of its
# arcs: against the routed views it gave the placed views' netlist byte for
# byte. It reads the views of the partition's floorplan, the slow corner
# alone, so that it can start before the partition is placed.
FLOORPLAN_VIEWS := $(P)/floorplan_views

$(P)/abstract_floorplan.hash: $(P)/floorplan.hash FORCE
	$(call update_hash,$@,$(P)/floorplan.hash $(STAGE_SCRIPTS) flow/scripts/abstract.tcl flow/scripts/view_clock_output.py constraints/ccm_port.func.sdc)
$(FLOORPLAN_VIEWS)/ccm_port.lef: $(P)/abstract_floorplan.hash $(P)/2_1_floorplan.odb
	$(call port_abstract,2_1_floorplan,$(FLOORPLAN_VIEWS),slow)

PLACED_VIEWS := $(P)/placed_views

$(P)/abstract_place.hash: $(P)/place.hash FORCE
	$(call update_hash,$@,$(P)/place.hash $(STAGE_SCRIPTS) flow/scripts/abstract.tcl flow/scripts/view_clock_output.py constraints/ccm_port.func.sdc)
$(PLACED_VIEWS)/ccm_port.lef: $(P)/abstract_place.hash $(P)/3_place.odb
	$(call port_abstract,3_place,$(PLACED_VIEWS))

$(P)/abstract.hash: $(P)/final.hash FORCE
	$(call update_hash,$@,$(P)/final.hash $(STAGE_SCRIPTS) flow/scripts/abstract.tcl flow/scripts/view_clock_output.py constraints/ccm_port.func.sdc)
$(P)/ccm_port.lef: $(P)/abstract.hash $(P)/6_final.odb
	$(call port_abstract,6_final,$(P))

# Views from the global route, on which the top is placed and routed while
# the partition is detail-routed
GRT_VIEWS := $(P)/grt_views

$(P)/abstract_grt.hash: $(P)/grt.hash FORCE
	$(call update_hash,$@,$(P)/grt.hash $(STAGE_SCRIPTS) flow/scripts/abstract.tcl flow/scripts/view_clock_output.py constraints/ccm_port.func.sdc)
$(GRT_VIEWS)/ccm_port.lef: $(P)/abstract_grt.hash $(P)/5_1_grt.odb
	$(call port_abstract,5_1_grt,$(GRT_VIEWS))

port-synth: $(P)/1_synth.v
port-floorplan: $(P)/2_1_floorplan.odb
port-pdn: $(P)/2_2_pdn.odb
port-scan: $(P)/2_3_scan.odb
port-place: $(P)/3_place.odb
port-cts: $(P)/4_cts.odb
port-grt: $(P)/5_1_grt.odb
port-route: $(P)/5_route.odb
port-eco: $(P)/5_3_eco.odb
port-eco-vt: $(P)/5_4_eco_vt.odb
port-final: $(P)/6_final.odb $(P)/6_final.gds
port-abstract: $(P)/ccm_port.lef
port-abstract-grt: $(GRT_VIEWS)/ccm_port.lef

clean-port:
	rm -rf $(P)

# ----------------------------------------------------------------- ccm_top
T := $(BUILD)/ccm_top

# ccm_port is a black box here, read from its floorplan's views in
# synthesis, its placed views up to the top's scan stage, and from its
# global route's or routed views from placement on
TOP_PLACED := PORT_VIEWS=$(PLACED_VIEWS)

# The top's stages hash the partition's view files that they read, so that
# views written again with the same content restart nothing
port_views = $(addprefix $(1)/,ccm_port.lef $(foreach corner,slow fast typical,ccm_port_$(corner).lib ccm_port_$(corner)_latency.tcl))

$(T)/synth.hash: $(FLOORPLAN_VIEWS)/ccm_port.lef FORCE
	$(call update_hash,$@,$(TOP_SOURCES) $(addprefix $(FLOORPLAN_VIEWS)/,ccm_port.lef ccm_port_slow.lib) flow/ccm_top/config.mk flow/ccm_top/synth_canonicalize.tcl \
	    constraints/ccm_top.func.sdc)
$(T)/1_synth.v: $(T)/synth.hash
	$(call orfs_synth,ccm_top,PORT_VIEWS=$(CURDIR)/$(FLOORPLAN_VIEWS))

$(T)/floorplan.hash: $(T)/1_synth.v $(PLACED_VIEWS)/ccm_port.lef FORCE
	$(call update_hash,$@,$(T)/1_synth.v $(call port_views,$(PLACED_VIEWS)) $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl \
	    flow/scripts/floorplan.tcl flow/scripts/floorplan_ccm_top.tcl flow/scripts/macros_ccm_top.tcl \
	    flow/scripts/pins_ccm_top.tcl)
$(T)/2_1_floorplan.odb: $(T)/floorplan.hash
	$(call openroad_stage,ccm_top,floorplan.tcl,2_1_floorplan,$(TOP_PLACED))

$(T)/pdn.hash: $(T)/floorplan.hash FORCE
	$(call update_hash,$@,$(T)/floorplan.hash $(STAGE_SCRIPTS) flow/scripts/pdn.tcl)
$(T)/2_2_pdn.odb: $(T)/pdn.hash $(T)/2_1_floorplan.odb
	$(call openroad_stage,ccm_top,pdn.tcl,2_2_pdn,$(TOP_PLACED))

$(T)/scan.hash: $(T)/pdn.hash FORCE
	$(call update_hash,$@,$(T)/pdn.hash $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl flow/scripts/scan.tcl flow/scripts/clock_source.tcl)
$(T)/2_3_scan.odb: $(T)/scan.hash $(T)/2_2_pdn.odb
	$(call openroad_stage,ccm_top,scan.tcl,2_3_scan,$(TOP_PLACED))

# From placement to the detailed route, the partition's views from its
# global route, so that the top's placement, tree and routes run while the
# partition is detail-routed; the ECO stage and the final stage read its
# routed views, so that the top's repair and its final timing see the
# partition as signed off. The placed views' clock tree arc is the
# unbuffered clock net's delay (about 1 ns), so with ideal clocks they show
# the partition's outputs about 1 ns early; they serve the floorplan, grid
# and scan stages alone, which time nothing.
TOP_EARLY := PORT_VIEWS=$(GRT_VIEWS)
TOP_ROUTED := PORT_VIEWS=$(P)

$(T)/place.hash: $(T)/scan.hash $(GRT_VIEWS)/ccm_port.lef FORCE
	$(call update_hash,$@,$(T)/scan.hash $(call port_views,$(GRT_VIEWS)) $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl flow/scripts/place.tcl \
	    flow/scripts/write_mux_place.tcl constraints/ccm_top.func.sdc)
$(T)/3_place.odb: $(T)/place.hash $(T)/2_3_scan.odb
	$(call openroad_stage,ccm_top,place.tcl,3_place,$(TOP_EARLY))

$(T)/cts.hash: $(T)/place.hash $(GRT_VIEWS)/ccm_port.lef FORCE
	$(call update_hash,$@,$(T)/place.hash $(call port_views,$(GRT_VIEWS)) $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl \
	    flow/ccm_top/settings_cts.tcl flow/scripts/cts.tcl flow/scripts/cts_hold.tcl flow/scripts/scan_restitch.tcl flow/scripts/macro_clocks.tcl \
	    flow/scripts/report_timing.tcl constraints/ccm_top.func.sdc)
$(T)/4_cts.odb: $(T)/cts.hash $(T)/3_place.odb
	$(call openroad_stage,ccm_top,cts.tcl,4_cts,$(TOP_EARLY))
	$(call openroad_stage,ccm_top,cts_hold.tcl,4_cts_hold,CORNER_VIEW=fast $(TOP_EARLY))
	$(call corner_timing,ccm_top,4_cts,$(TOP_EARLY))

$(T)/grt.hash: $(T)/cts.hash FORCE
	$(call update_hash,$@,$(T)/cts.hash $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl flow/ccm_top/settings_grt.tcl flow/scripts/grt.tcl \
	    flow/scripts/report_timing.tcl constraints/ccm_top.func.sdc)
$(T)/5_1_grt.odb: $(T)/grt.hash $(T)/4_cts.odb
	$(call openroad_stage,ccm_top,grt.tcl,5_1_grt,$(TOP_EARLY))

$(T)/route.hash: $(T)/grt.hash FORCE
	$(call update_hash,$@,$(T)/grt.hash $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl flow/ccm_top/settings_route.tcl \
	    flow/scripts/detail_route.tcl)
$(T)/5_route.odb: $(T)/route.hash $(T)/5_1_grt.odb
	$(call openroad_stage,ccm_top,detail_route.tcl,5_2_route,$(TOP_EARLY),$(CORES_ccm_top_route))
	$(call corner_timing,ccm_top,5_route,$(TOP_EARLY))

$(T)/eco.hash: $(T)/route.hash $(P)/ccm_port.lef FORCE
	$(call update_hash,$@,$(T)/route.hash $(call port_views,$(P)) $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl \
	    flow/ccm_top/settings_eco.tcl flow/scripts/eco.tcl flow/scripts/report_timing.tcl constraints/ccm_top.func.sdc)
$(T)/5_3_eco.odb: $(T)/eco.hash $(T)/5_route.odb
	$(call openroad_stage,ccm_top,eco.tcl,5_3_eco_extract,ECO_STEP=extract $(TOP_ROUTED))
	$(call openroad_stage,ccm_top,eco.tcl,5_3_eco,$(TOP_ROUTED))

$(T)/eco_vt.hash: $(T)/eco.hash FORCE
	$(call update_hash,$@,$(T)/eco.hash $(STAGE_SCRIPTS) flow/ccm_top/settings.tcl flow/ccm_top/settings_eco.tcl \
	    flow/scripts/eco_vt.tcl flow/scripts/report_timing.tcl constraints/ccm_top.func.sdc)
$(T)/5_4_eco_vt.odb: $(T)/eco_vt.hash $(T)/5_3_eco.odb
	$(call openroad_stage,ccm_top,eco_vt.tcl,5_4_eco_vt,$(TOP_ROUTED))

$(T)/final.hash: $(T)/eco_vt.hash FORCE
	$(call update_hash,$@,$(T)/eco_vt.hash $(STAGE_SCRIPTS) flow/scripts/final.tcl)
$(T)/6_final.odb: $(T)/final.hash $(T)/5_4_eco_vt.odb
	$(call openroad_stage,ccm_top,final.tcl,6_final,$(TOP_ROUTED))
	$(call corner_timing,ccm_top,6_final,$(TOP_ROUTED))

$(T)/6_final.gds: $(T)/6_final.odb $(P)/6_final.gds
	$(call gds_stream,ccm_top,$(ASAP7)/lef/fakeram7_64x256.lef $(ASAP7)/lef/fakeram_256x64.lef $(CURDIR)/$(P)/ccm_port.lef,\
	    $(CURDIR)/$(P)/6_final.gds)

# The block's views for the chip, from the routed top with the partition's
# routed views, one session a corner
$(T)/abstract.hash: $(T)/final.hash FORCE
	$(call update_hash,$@,$(T)/final.hash $(STAGE_SCRIPTS) flow/scripts/abstract.tcl flow/scripts/view_clock_output.py constraints/ccm_top.func.sdc)
$(T)/ccm_top.lef: $(T)/abstract.hash $(T)/6_final.odb
	for corner in slow fast typical; do \
	    ABSTRACT_STAGE=6_final ABSTRACT_DIR=$(T) CORNER_VIEW=$$corner LEVEL=ccm_top BUILD_DIR=$(T) $(TOP_ROUTED) NUM_CORES=4 \
	    FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "ccm_top abstract 6_final $$corner: %e s wall, %M KB peak" -a -o $(T)/times.log \
	    $(OPENROAD) -no_init -threads 4 -exit flow/scripts/abstract.tcl 2>&1 | tee $(T)/logs/abstract_6_final_$$corner.log > /dev/null; \
	done

top-synth: $(T)/1_synth.v
top-floorplan: $(T)/2_1_floorplan.odb
top-pdn: $(T)/2_2_pdn.odb
top-scan: $(T)/2_3_scan.odb
top-place: $(T)/3_place.odb
top-cts: $(T)/4_cts.odb
top-grt: $(T)/5_1_grt.odb
top-route: $(T)/5_route.odb
top-eco: $(T)/5_3_eco.odb
top-eco-vt: $(T)/5_4_eco_vt.odb
top-final: $(T)/6_final.odb $(T)/6_final.gds
top-abstract: $(T)/ccm_top.lef

clean-top:
	rm -rf $(T)

# ------------------------------------------------------------------ checks
check-floorplan: $(P)/3_place.odb
	LEVEL=ccm_port BUILD_DIR=$(P) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	if [ -f $(T)/3_place.odb ]; then \
	    $(TOP_PLACED) LEVEL=ccm_top BUILD_DIR=$(T) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; \
	fi

# The check must fail on a settings file with a violation
check-floorplan-cases: $(P)/3_place.odb
	if LEVEL=ccm_port BUILD_DIR=$(P) CHECK_SETTINGS=tests/cases/ccm_port_settings_bad.tcl FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(P)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed tests/cases/ccm_port_settings_bad.tcl"; exit 1; \
	fi
	grep "^FAIL" $(P)/logs/check_floorplan_bad.log

# ---------------------------------------------------------------- sign-off
# Every level to GDS, the sign-off command on each, then the project's own
# checks. The partition is signed off as soon as it is built, while the top
# builds, and before the top, whose check of levels reads the partition's
# report. A level that fails sign-off, or fails to build, stops none of the
# others: each verdict is kept in build/signoff/LEVEL.rc, and make signoff
# fails at the end if any level or check failed or did not run.
SIGNOFF_LEVELS := ccm_port ccm_top
.PHONY: signoff $(addprefix signoff-,$(SIGNOFF_LEVELS))

define signoff_level
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/$(1).rc
	rc=0; signoff run signoff/$(1).toml -j 4 --out $(BUILD)/signoff/$(1) || rc=$$?; \
	echo $$rc > $(BUILD)/signoff/$(1).rc; echo "signoff $(1): exit $$rc"
endef

signoff-ccm_port: port
	$(call signoff_level,ccm_port)
signoff-ccm_top: signoff-ccm_port top
	$(call signoff_level,ccm_top)

signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(addprefix $(BUILD)/signoff/,$(addsuffix .rc,$(SIGNOFF_LEVELS)))
	@rc=0; \
	$(MAKE) --no-print-directory -k signoff-ccm_top || rc=1; \
	$(MAKE) --no-print-directory -k own-checks scan-flush xcheck || { echo "signoff: own checks failed"; rc=1; }; \
	for level in $(SIGNOFF_LEVELS); do \
	    if [ ! -f $(BUILD)/signoff/$$level.rc ]; then echo "signoff: $$level not signed off (its build failed)"; rc=1; \
	    elif [ "$$(cat $(BUILD)/signoff/$$level.rc)" != 0 ]; then \
	        echo "signoff: $$level failed sign-off (exit $$(cat $(BUILD)/signoff/$$level.rc))"; rc=1; \
	    else echo "signoff: $$level passed sign-off"; fi; \
	done; \
	exit $$rc

include ci.mk checks.mk gatesim.mk
