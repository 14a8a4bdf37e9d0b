# Implementation flow through placement

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_THREADS ?= 4
RTL_DIR ?= rtl

FLOW_LEVELS := seg_bank seg_edit seg_top
FLOW_STAGES := synth scan floorplan pdn global_place place abstract cts global_route detail_route eco gds

seg_bank_MACROS := fakeram_256x128 fakeram_256x64
seg_edit_MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
seg_top_MACROS := fakeram7_256x32
seg_top_PARTITIONS := seg_bank seg_edit
seg_bank_PDN := pdn_partition
seg_edit_PDN := pdn_partition
seg_top_PDN := pdn_top

# Kept out of synthesis: DFFHQx4 has no scan twin, RVT serves the clock gate only
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

flow_sdc = $(or $(wildcard constraints/$(1)_func.sdc),build/$(1)/fallback.sdc)
flow_views = $(foreach p,$($(1)_PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p)_slow.lib build/$(p)/$(p)_fast.lib build/$(p)/$(p)_typ.lib)

# Replace a fingerprint only when the content of its inputs changed
# Every stage depends on its fingerprint, so it is redone on a change of content,
# never of date alone.
define flow_fingerprint
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

flow_stage_env = LEVEL=$(1) BUILD=build/$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  NUM_THREADS=$(NUM_THREADS) MACROS="$($(1)_MACROS)" PARTITIONS="$($(1)_PARTITIONS)" \
  SDC=$(call flow_sdc,$(1))

.PHONY: flow-force
flow-force:

define flow_level

$(1)_RTL = $$(shell python3 flow/scripts/rtl_files.py $(RTL_DIR) $(1))

# Clock of the level until its constraints are committed
build/$(1)/fallback.sdc:
	@mkdir -p $$(@D)
	@echo "create_clock -name clk -period 941.18 [get_ports clk]" > $$@
	@echo "set_clock_uncertainty -setup 30 [all_clocks]" >> $$@
	@$(if $(filter seg_top,$(1)),echo "create_clock -name axi_clk -period 1882.36 [get_ports axi_clk]" >> $$@,true)

build/$(1)/synth.sum: flow-force $$(call flow_sdc,$(1))
	$$(call flow_fingerprint,$$($(1)_RTL) flow/synth.mk flow/$(1)/config.mk flow/scripts/synth.tcl flow/scripts/rtl_files.py $$(call flow_sdc,$(1)),$(SYNTH_DONT_USE))

build/$(1)/synth.v: build/$(1)/synth.sum
	rm -rf build/$(1)/orfs
	$$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$$(abspath flow/$(1)/config.mk) WORK_HOME=$$(abspath build/$(1)/orfs) \
	  FLOW_SDC=$$(abspath $$(call flow_sdc,$(1))) RTL_DIR=$$(abspath $(RTL_DIR)) \
	  NUM_CORES=$(NUM_THREADS) YOSYS_EXE=$$(shell command -v yosys) \
	  OPENROAD_EXE=$$(shell command -v openroad) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  do-yosys-canonicalize do-yosys
	cp build/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@.tmp
	cp build/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt
	mv $$@.tmp $$@
	@grep -E "Number of cells|Chip area" build/$(1)/synth_stat.txt | tail -2

build/$(1)/scan.sum: build/$(1)/synth.v flow-force
	$$(call flow_fingerprint,build/$(1)/synth.v flow/scripts/scan.tcl flow/scripts/load.tcl $$(call flow_views,$(1)),)

build/$(1)/scan.odb: build/$(1)/scan.sum
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/scan.log flow/scripts/scan.tcl

build/$(1)/floorplan.sum: build/$(1)/scan.odb flow-force
	$$(call flow_fingerprint,build/$(1)/scan.odb flow/scripts/floorplan_$(1).tcl flow/scripts/floorplan.tcl flow/scripts/load.tcl,)

build/$(1)/floorplan.odb: build/$(1)/floorplan.sum
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/floorplan.log flow/scripts/floorplan_$(1).tcl

build/$(1)/pdn.sum: build/$(1)/floorplan.odb flow-force
	$$(call flow_fingerprint,build/$(1)/floorplan.odb flow/scripts/$($(1)_PDN).tcl flow/scripts/floorplan.tcl flow/scripts/load.tcl,)

build/$(1)/pdn.odb: build/$(1)/pdn.sum
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/pdn.log flow/scripts/$($(1)_PDN).tcl

build/$(1)/global_place.sum: build/$(1)/pdn.odb flow-force
	$$(call flow_fingerprint,build/$(1)/pdn.odb flow/scripts/global_place.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

build/$(1)/global_place.odb: build/$(1)/global_place.sum
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/global_place.log flow/scripts/global_place.tcl

build/$(1)/place.sum: build/$(1)/global_place.odb flow-force
	$$(call flow_fingerprint,build/$(1)/global_place.odb flow/scripts/place.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

build/$(1)/place.odb: build/$(1)/place.sum
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/place.log flow/scripts/place.tcl

# Partition views from the routed layout and its extracted parasitics
build/$(1)/abstract.sum: build/$(1)/final.odb flow-force
	$$(call flow_fingerprint,build/$(1)/final.odb build/$(1)/final.spef flow/scripts/abstract.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

# Write each timing view in a session of its own, so no corner leaks into another
build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_fast.lib build/$(1)/$(1)_typ.lib &: build/$(1)/abstract.sum
	$$(call flow_stage_env,$(1)) VIEW=lef flow/scripts/run_stage.sh build/$(1)/abstract_lef.log flow/scripts/abstract.tcl
	$$(call flow_stage_env,$(1)) VIEW=lib CORNER=SS flow/scripts/run_stage.sh build/$(1)/abstract_slow.log flow/scripts/abstract.tcl
	$$(call flow_stage_env,$(1)) VIEW=lib CORNER=FF flow/scripts/run_stage.sh build/$(1)/abstract_fast.log flow/scripts/abstract.tcl
	$$(call flow_stage_env,$(1)) VIEW=lib CORNER=TT flow/scripts/run_stage.sh build/$(1)/abstract_typ.log flow/scripts/abstract.tcl

# Stage targets of the level, such as seg_bank-place
.PHONY: $(foreach s,$(FLOW_STAGES) check image,$(1)-$(s))
$(1)-synth: build/$(1)/synth.v
$(1)-scan: build/$(1)/scan.odb
$(1)-floorplan: build/$(1)/floorplan.odb
$(1)-pdn: build/$(1)/pdn.odb
$(1)-global_place: build/$(1)/global_place.odb
$(1)-place: build/$(1)/place.odb
$(1)-abstract: build/$(1)/$(1).lef

$(1)-check: build/$(1)/place.odb
	$$(call flow_stage_env,$(1)) STAGE=place flow/scripts/run_stage.sh build/$(1)/check.log flow/scripts/check_floorplan.tcl

$(1)-image: build/$(1)/place.odb
	@mkdir -p runs
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/image.log flow/scripts/image.tcl
	klayout -zz -r flow/scripts/image.py -rd boxes=build/$(1)/place_boxes.txt -rd png=runs/$(1)_place.png

$(1)-final_image: build/$(1)/final.odb
	@mkdir -p runs
	$$(call flow_stage_env,$(1)) STAGE=final flow/scripts/run_stage.sh build/$(1)/final_image.log flow/scripts/image.tcl
	klayout -zz -r flow/scripts/image.py -rd boxes=build/$(1)/final_boxes.txt -rd png=runs/$(1)_final.png

# Scan chains stitched by location on the placed database
build/$(1)/scan_stitch.sum: build/$(1)/place.odb flow-force
	$$(call flow_fingerprint,build/$(1)/place.odb flow/scripts/scan_stitch.tcl flow/scripts/load.tcl flow/scripts/floorplan.tcl,)

build/$(1)/scan_stitch.odb: build/$(1)/scan_stitch.sum
	$$(call flow_stage_env,$(1)) flow/scripts/run_stage.sh build/$(1)/scan_stitch.log flow/scripts/scan_stitch.tcl


# Clock tree, routing and GDS, with the slow and the fast corner loaded
build/$(1)/cts.sum: build/$(1)/scan_stitch.odb flow-force
	$$(call flow_fingerprint,build/$(1)/scan_stitch.odb flow/scripts/cts.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)) $$(call flow_views,$(1)),)

build/$(1)/cts.odb: build/$(1)/cts.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/cts.log flow/scripts/cts.tcl

build/$(1)/global_route.sum: build/$(1)/cts.odb flow-force
	$$(call flow_fingerprint,build/$(1)/cts.odb flow/scripts/global_route.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

build/$(1)/global_route.odb: build/$(1)/global_route.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/global_route.log flow/scripts/global_route.tcl

build/$(1)/detail_route.sum: build/$(1)/global_route.odb flow-force
	$$(call flow_fingerprint,build/$(1)/global_route.odb flow/scripts/detail_route.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

build/$(1)/route.odb: build/$(1)/detail_route.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/detail_route.log flow/scripts/detail_route.tcl

# ECO on the routed database: test nets' buffers, last hold misses, marked nets rerouted
build/$(1)/eco.sum: build/$(1)/route.odb flow-force
	$$(call flow_fingerprint,build/$(1)/route.odb build/$(1)/route.spef flow/scripts/eco.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

ifeq ($(1),seg_top)
# At the top the ECO stage's database is repaired again on sign-off's extraction
build/$(1)/eco.odb: build/$(1)/eco.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/eco.log flow/scripts/eco.tcl
	for kind in odb def v spef; do mv build/$(1)/final.$$$$kind build/$(1)/eco.$$$$kind; done

build/$(1)/timing_eco.sum: build/$(1)/eco.odb flow-force
	$$(call flow_fingerprint,build/$(1)/eco.odb flow/scripts/timing_eco.tcl flow/scripts/extract.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

build/$(1)/timing_eco.odb: build/$(1)/timing_eco.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/timing_eco.log flow/scripts/timing_eco.tcl
	for kind in odb def v spef; do mv build/$(1)/final.$$$$kind build/$(1)/timing_eco.$$$$kind; done

build/$(1)/route_fix.sum: build/$(1)/timing_eco.odb flow-force
	$$(call flow_fingerprint,build/$(1)/timing_eco.odb flow/scripts/route_fix.tcl flow/scripts/extract.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

build/$(1)/route_fix.odb: build/$(1)/route_fix.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/route_fix.log flow/scripts/route_fix.tcl
	for kind in odb def v spef; do mv build/$(1)/final.$$$$kind build/$(1)/route_fix.$$$$kind; done

build/$(1)/final_eco.sum: build/$(1)/route_fix.odb flow-force
	$$(call flow_fingerprint,build/$(1)/route_fix.odb build/$(1)/route_fix_drc.rpt flow/scripts/final_eco.tcl flow/scripts/final_eco_route.tcl flow/scripts/extract.tcl flow/scripts/timing.tcl flow/scripts/load.tcl $$(call flow_sdc,$(1)),)

# The cells are chosen on the extraction at all three corners, then added and
# routed in a session of their own, which reads the routed database without
# extracting it
build/$(1)/final.odb: build/$(1)/final_eco.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS TT FF" flow/scripts/run_stage.sh build/$(1)/final_eco.log flow/scripts/final_eco.tcl
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/final_eco_route.log flow/scripts/final_eco_route.tcl
else
build/$(1)/final.odb: build/$(1)/eco.sum
	$$(call flow_stage_env,$(1)) CORNERS="SS FF" flow/scripts/run_stage.sh build/$(1)/eco.log flow/scripts/eco.tcl
endif

# GDS: the routed DEF merged with the cells' layouts; the kit's SRAM views have no layout
build/$(1)/gds.sum: build/$(1)/final.odb flow-force
	$$(call flow_fingerprint,build/$(1)/final.odb build/$(1)/final.def $$(foreach p,$($(1)_PARTITIONS),build/$$(p)/final.gds),)

build/$(1)/final.gds: build/$(1)/gds.sum
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $$(PLATFORM_DIR)/KLayout/asap7.lyt --output build/$(1)/klayout.lyt \
	  --lef-files $$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $$(foreach vt,L SL R,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	    $$(foreach m,$($(1)_MACROS),$$(PLATFORM_DIR)/lef/$$(m).lef) \
	    $$(foreach p,$($(1)_PARTITIONS),build/$$(p)/$$(p).lef) \
	  --reference-dir build/$(1)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
	  -rd in_files="$$(foreach vt,L SL R,$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $$(foreach p,$($(1)_PARTITIONS),build/$$(p)/final.gds)" \
	  -rd seal_file="" -rd out_file=build/$(1)/final.tmp.gds -rd tech_file=build/$(1)/klayout.lyt \
	  -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/gds.log
	mv build/$(1)/final.tmp.gds build/$(1)/final.gds

.PHONY: $(1)-cts $(1)-global_route $(1)-detail_route $(1)-eco $(1)-timing_eco $(1)-route_fix $(1)-final_eco $(1)-gds
$(1)-cts: build/$(1)/cts.odb
$(1)-global_route: build/$(1)/global_route.odb
$(1)-detail_route: build/$(1)/route.odb
$(1)-eco: build/$(1)/$(if $(filter seg_top,$(1)),eco,final).odb
$(1)-timing_eco: build/$(1)/$(if $(filter seg_top,$(1)),timing_eco,final).odb
$(1)-route_fix: build/$(1)/$(if $(filter seg_top,$(1)),route_fix,final).odb
$(1)-final_eco: build/$(1)/final.odb
$(1)-gds: build/$(1)/final.gds

# Hand-off views of the level: GDS, LEF, Liberty at each corner, netlist,
# extracted parasitics, and the constraints of both modes
.PHONY: $(1)-handoff
$(1)-handoff: build/$(1)/final.gds build/$(1)/$(1).lef
	@mkdir -p build/handoff/$(1)
	cp build/$(1)/final.gds build/handoff/$(1)/$(1).gds
	cp build/$(1)/final.spef build/handoff/$(1)/$(1).spef
	cp build/$(1)/final.v build/handoff/$(1)/$(1).v
	cp build/$(1)/$(1).lef build/$(1)/$(1)_slow.lib build/$(1)/$(1)_typ.lib build/$(1)/$(1)_fast.lib build/handoff/$(1)/
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc build/handoff/$(1)/
	@ls build/handoff/$(1)

# Clock latency of every register on the clock-tree stage's estimate, on the
# global route's parasitics and extracted, and how far each estimate missed
.PHONY: $(1)-clock_latency
$(1)-clock_latency: build/$(1)/final.odb
	$$(call flow_stage_env,$(1)) DB=build/$(1)/cts.odb PARASITICS=placement OUT=build/$(1)/clock_latency_cts.txt \
	  flow/scripts/run_stage.sh build/$(1)/clock_latency_cts.log flow/scripts/clock_latency.tcl
	$$(call flow_stage_env,$(1)) DB=build/$(1)/global_route.odb PARASITICS=global_route OUT=build/$(1)/clock_latency_global_route.txt \
	  flow/scripts/run_stage.sh build/$(1)/clock_latency_global_route.log flow/scripts/clock_latency.tcl
	$$(call flow_stage_env,$(1)) DB=build/$(1)/final.odb PARASITICS=build/$(1)/final.spef OUT=build/$(1)/clock_latency_final.txt \
	  flow/scripts/run_stage.sh build/$(1)/clock_latency_final.log flow/scripts/clock_latency.tcl
	python3 flow/scripts/clock_latency_compare.py build/$(1)/clock_latency_cts.txt build/$(1)/clock_latency_final.txt
	python3 flow/scripts/clock_latency_compare.py build/$(1)/clock_latency_global_route.txt build/$(1)/clock_latency_final.txt

.PHONY: $(1)-scan_stitch $(1)-scan_sim
$(1)-scan_stitch: build/$(1)/scan_stitch.odb

# Scan shift simulation of the final netlist, the partitions' linked in at the top
# It depends on no file, since a database prerequisite would start a flow run.
# The script fails instead when a final netlist or stitching report is missing.
$(1)-scan_sim:
	bash tests/scan/run_scan_shift.sh $(1)

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The top reads the partitions' views: built first, and followed by content
# through the scan stage's fingerprint, never by date
build/seg_top/scan.sum: | $(call flow_views,seg_top)

# CI: the bank through global placement with its committed constraints
.PHONY: ci-bank
ci-bank:
	@test -f constraints/seg_bank_func.sdc || { echo "ci-bank: constraints/seg_bank_func.sdc is missing"; exit 1; }
	$(MAKE) --no-print-directory -f flow/flow.mk build/seg_bank/global_place.odb
	$(call flow_stage_env,seg_bank) STAGE=global_place flow/scripts/run_stage.sh build/seg_bank/ci_check.log flow/scripts/check_floorplan.tcl

# Scan shift simulation of every level, going on past a failing level
.PHONY: scan-sim
scan-sim:
	@status=0; for level in $(FLOW_LEVELS); do \
	  bash tests/scan/run_scan_shift.sh $$level || status=1; \
	done; exit $$status
