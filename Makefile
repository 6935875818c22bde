include tools/tools.mk

PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

# sources
PART_FILES ?= $(call json_files,designs/nce_part.json,files)
TOP_FILES ?= $(if $(wildcard designs/nce_top.json),$(call json_files,designs/nce_top.json,files),$(wildcard rtl/*.sv))

# levels
part_DESIGN := nce_part
part_MEMORIES := fakeram_256x64 fakeram7_64x256
part_BLOCKS :=
# the router leaves M1 to the cells: its M1 patches on pins crossed the cells' own V0 contacts (V0.M1.AUX.3)
part_BOTTOM_LAYER := M2
part_TOP_LAYER := M5
part_DENSITY := 0.65
part_IMAGE := 0.2
part_ECO_MARGIN := 0
part_ECO_HOLD :=
# hold repairs aim just under zero, which leaves out the repair's padding of ends that meet hold narrowly
part_HOLD_MARGIN := -0.001
part_SETUP_MARGIN := 0
part_FILES = $(PART_FILES)
top_DESIGN := nce_top
top_MEMORIES := fakeram_256x128
top_BLOCKS := nce_part
# as in the partition
top_BOTTOM_LAYER := M2
top_TOP_LAYER := M7
top_DENSITY := 0.60
top_IMAGE := 0.25
# the ECO times both corners in one session, whose port budgets take a reference pin chosen over both; it read
# setup +0.1 ps and hold +0.1 ps where the final reports at SS alone and FF alone read -0.9 and -0.4 ps
top_ECO_MARGIN := 2
top_ECO_HOLD := 2
top_HOLD_MARGIN := -0.001
top_SETUP_MARGIN := 0
top_FILES = $(TOP_FILES)

level_env = DESIGN=$($(1)_DESIGN) BUILD=build/$(1) MEMORIES="$($(1)_MEMORIES)" BLOCKS="$($(1)_BLOCKS)" \
  BOTTOM_LAYER=$($(1)_BOTTOM_LAYER) TOP_LAYER=$($(1)_TOP_LAYER) PLACE_DENSITY=$($(1)_DENSITY) IMAGE_RESOLUTION=$($(1)_IMAGE) \
  ECO_MARGIN=$($(1)_ECO_MARGIN) ECO_HOLD=$($(1)_ECO_HOLD) HOLD_MARGIN=$($(1)_HOLD_MARGIN) SETUP_MARGIN=$($(1)_SETUP_MARGIN) \
  PILOT_MACROS="*u_pilot_buffer*" ESTIMATE_MACROS="*u_estimate_buffer*" STORE_MACROS="*u_accum*"

STAGES := floorplan macros pins grid scan global_place detail_place cts global_route detail_route route_hold route_fix fill eco

.PHONY: all part top top-routed clean-part clean-top FORCE
all: part top
part: build/part/placed.summary.txt build/part/detail_place.png build/part/nce_part.lef build/part/final.gds \
  build/part/final.ss.summary.txt
# the top stops at placement until its clock tree and routing stages are proven
top: build/top/placed.summary.txt build/top/detail_place.png
top-routed: top build/top/final.gds build/top/final.ss.summary.txt

# a signature changes only when the content of its inputs or the level's settings do, so that a touched file
# rebuilds nothing
build/%.sig: FORCE
	@mkdir -p $(@D)
	@{ cat $(SIG_$*); $(if $(filter-out synth,$(notdir $*)),echo '$(call level_env,$(firstword $(subst /, ,$*)))';) } \
	  | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

SIG_part/synth = $(part_FILES) tools/synth.tcl constraints/nce_part.func.sdc
SIG_top/synth = $(top_FILES) tools/synth.tcl constraints/nce_top.func.sdc

# synthesis
build/part/synth.v: build/part/synth.sig
	$(call synthesize,nce_part,constraints/nce_part.func.sdc,build/part,$(part_FILES),$(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x256.lib)

build/top/synth.v: build/top/synth.sig build/part/nce_part.ss.lib
	$(call synthesize,nce_top,constraints/nce_top.func.sdc,build/top,$(top_FILES),$(NLDM)/fakeram_256x128.lib build/part/nce_part.ss.lib,nce_part)

# layout stages, each reading the database of the one before
define stage_rules
SIG_$(1)/floorplan = flow/$(1)_floorplan.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/macros = flow/$(1)_macros.tcl
SIG_$(1)/pins = flow/pins.tcl flow/pins.py
SIG_$(1)/grid = flow/$(1)_grid.tcl
SIG_$(1)/scan = flow/scan.tcl
SIG_$(1)/global_place = flow/global_place.tcl $(wildcard flow/$(1)_pin_registers.tcl) flow/stitch.tcl flow/scan_procs.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/detail_place = flow/detail_place.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/report = flow/report.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/cts = flow/cts.tcl flow/scan_procs.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/global_route = flow/global_route.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/detail_route = flow/detail_route.tcl tools/layout_hooks.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/route_hold = flow/route_hold.tcl flow/views.tcl flow/parasitics.tcl flow/extract.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/route_fix = flow/route_fix.tcl tools/layout_hooks.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/fill = flow/fill.tcl flow/views.tcl
SIG_$(1)/eco = flow/eco.tcl flow/views.tcl flow/parasitics.tcl flow/extract.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/final_report = flow/final_report.tcl flow/views.tcl constraints/$($(1)_DESIGN).func.sdc
SIG_$(1)/gds = flow/gds.py

build/$(1)/floorplan.odb: build/$(1)/synth.v build/$(1)/floorplan.sig
	$(call level_env,$(1)) $(call layout,flow/$(1)_floorplan.tcl,build/$(1)/floorplan.log)
build/$(1)/macros.odb: build/$(1)/floorplan.odb build/$(1)/macros.sig
	$(call level_env,$(1)) $(call layout,flow/$(1)_macros.tcl,build/$(1)/macros.log)
build/$(1)/pins.odb: build/$(1)/macros.odb build/$(1)/pins.sig
	$(call level_env,$(1)) $(call layout,flow/pins.tcl,build/$(1)/pins.log)
build/$(1)/grid.odb: build/$(1)/pins.odb build/$(1)/grid.sig
	$(call level_env,$(1)) $(call layout,flow/$(1)_grid.tcl,build/$(1)/grid.log)
build/$(1)/scan.odb: build/$(1)/grid.odb build/$(1)/scan.sig
	$(call level_env,$(1)) $(call layout,flow/scan.tcl,build/$(1)/scan.log)
build/$(1)/global_place.odb: build/$(1)/scan.odb build/$(1)/global_place.sig
	$(call level_env,$(1)) $(call layout,flow/global_place.tcl,build/$(1)/global_place.log)
build/$(1)/detail_place.odb build/$(1)/detail_place.def &: build/$(1)/global_place.odb build/$(1)/detail_place.sig
	$(call level_env,$(1)) $(call layout,flow/detail_place.tcl,build/$(1)/detail_place.log)
build/$(1)/placed.summary.txt: build/$(1)/detail_place.odb build/$(1)/report.sig
	$(call level_env,$(1)) $(call layout,flow/report.tcl,build/$(1)/report.log)
build/$(1)/cts.odb: build/$(1)/detail_place.odb build/$(1)/cts.sig
	$(call level_env,$(1)) $(call layout,flow/cts.tcl,build/$(1)/cts.log)
build/$(1)/global_route.odb: build/$(1)/cts.odb build/$(1)/global_route.sig
	$(call level_env,$(1)) $(call layout,flow/global_route.tcl,build/$(1)/global_route.log)
build/$(1)/detail_route.odb: build/$(1)/global_route.odb build/$(1)/detail_route.sig
	$(call level_env,$(1)) $(call layout,flow/detail_route.tcl,build/$(1)/detail_route.log)
build/$(1)/route_hold.odb: build/$(1)/detail_route.odb build/$(1)/route_hold.sig
	$(call level_env,$(1)) $(call layout,flow/route_hold.tcl,build/$(1)/route_hold.log)
build/$(1)/route_fix.odb: build/$(1)/route_hold.odb build/$(1)/route_fix.sig
	$(call level_env,$(1)) $(call layout,flow/route_fix.tcl,build/$(1)/route_fix.log)
build/$(1)/fill.odb build/$(1)/final.def &: build/$(1)/route_fix.odb build/$(1)/fill.sig
	$(call level_env,$(1)) $(call layout,flow/fill.tcl,build/$(1)/fill.log)
build/$(1)/eco.odb build/$(1)/eco.def build/$(1)/eco.spef &: build/$(1)/fill.odb build/$(1)/eco.sig
	$(call level_env,$(1)) $(call layout,flow/eco.tcl,build/$(1)/eco.log)
	$(call level_env,$(1)) ECO_APPLY=1 $(call layout,flow/eco.tcl,build/$(1)/eco_apply.log)
	$(call level_env,$(1)) EXTRACT_DEF=build/$(1)/eco.def EXTRACT_SPEF=build/$(1)/eco.spef \
	  openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > build/$(1)/eco.extract.log 2>&1
build/$(1)/final.ss.summary.txt build/$(1)/final.ff.summary.txt build/$(1)/final.v build/$(1)/final.ss.spef \
  build/$(1)/final.ff.spef &: build/$(1)/eco.odb build/$(1)/final_report.sig
	$(call level_env,$(1)) CORNER=SS $(call layout,flow/final_report.tcl,build/$(1)/final_report.ss.log)
	$(call level_env,$(1)) CORNER=FF $(call layout,flow/final_report.tcl,build/$(1)/final_report.ff.log)
build/$(1)/final.gds: build/$(1)/eco.def build/$(1)/gds.sig $(if $($(1)_BLOCKS),build/part/final.gds)
	$$(PYTHON_EXE) flow/gds.py --def build/$(1)/eco.def --top $($(1)_DESIGN) \
	  $(foreach m,$($(1)_MEMORIES),--lef $(PLATFORM)/lef/$(m).lef) $(foreach b,$($(1)_BLOCKS),--lef build/part/$(b).lef) \
	  $(foreach vt,R L SL,--gds $(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  $(foreach b,$($(1)_BLOCKS),--gds build/part/final.gds) --out $$@ > build/$(1)/gds.log 2>&1
build/$(1)/detail_place.png: build/$(1)/detail_place.def flow/image.tcl
	$(call level_env,$(1)) QT_QPA_PLATFORM=offscreen openroad -exit flow/image.tcl > build/$(1)/image.log 2>&1

synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
macros-$(1): build/$(1)/macros.odb
pins-$(1): build/$(1)/pins.odb
grid-$(1): build/$(1)/grid.odb
scan-$(1): build/$(1)/scan.odb
global-place-$(1): build/$(1)/global_place.odb
place-$(1): build/$(1)/detail_place.odb
report-$(1): build/$(1)/placed.summary.txt
image-$(1): build/$(1)/detail_place.png
cts-$(1): build/$(1)/cts.odb
global-route-$(1): build/$(1)/global_route.odb
detail-route-$(1): build/$(1)/detail_route.odb
route-hold-$(1): build/$(1)/route_hold.odb
route-fix-$(1): build/$(1)/route_fix.odb
fill-$(1): build/$(1)/final.def
eco-$(1): build/$(1)/eco.def
routed-report-$(1): build/$(1)/final.ss.summary.txt
gds-$(1): build/$(1)/final.gds
early-$(1): build/$(1)/detail_place.def
	signoff run signoff/$($(1)_DESIGN).toml --early build/$(1)/detail_place.def --out build/signoff/$($(1)_DESIGN).early
clean-$(1):
	rm -f $(foreach s,$(STAGES),build/$(1)/$(s).odb) build/$(1)/final.def build/$(1)/final.gds build/$(1)/synth.v build/$(1)/*.sig
.PHONY: synth-$(1) floorplan-$(1) macros-$(1) pins-$(1) grid-$(1) scan-$(1) global-place-$(1) place-$(1) report-$(1) image-$(1) early-$(1) \
  cts-$(1) global-route-$(1) detail-route-$(1) route-hold-$(1) route-fix-$(1) fill-$(1) eco-$(1) routed-report-$(1) gds-$(1)
endef
$(foreach level,part top,$(eval $(call stage_rules,$(level))))

# the top's stages from the clock tree on time the partitions at SS and FF together
build/top/cts.odb: build/part/nce_part.ff.lib

# views of the routed partition for the top, one corner a session
SIG_part/abstract = flow/abstract.tcl flow/views.tcl constraints/nce_part.func.sdc
# the slow session writes the LEF after its Liberty, which is then marked as made with it, or the slow view
# would look older than the LEF and remake both, and the whole top after them, on every call
build/part/nce_part.lef: build/part/eco.odb build/part/abstract.sig
	$(call level_env,part) CORNER=SS $(call layout,flow/abstract.tcl,build/part/abstract.ss.log)
	touch build/part/nce_part.ss.lib build/part/nce_part.ss.latency
build/part/nce_part.ss.lib: build/part/nce_part.lef
	@test -f $@
build/part/nce_part.%.lib: build/part/nce_part.lef
	$(call level_env,part) CORNER=$(shell echo $* | tr a-z A-Z) $(call layout,flow/abstract.tcl,build/part/abstract.$*.log)
abstract-part: build/part/nce_part.lef build/part/nce_part.ss.lib build/part/nce_part.tt.lib build/part/nce_part.ff.lib
.PHONY: abstract-part

# hand-off views of the top for chip integration
SIG_top/abstract = flow/abstract.tcl flow/views.tcl constraints/nce_top.func.sdc
build/top/nce_top.lef: build/top/eco.odb build/top/abstract.sig
	$(call level_env,top) CORNER=SS $(call layout,flow/abstract.tcl,build/top/abstract.ss.log)
	touch build/top/nce_top.ss.lib
build/top/nce_top.ss.lib: build/top/nce_top.lef
	@test -f $@
build/top/nce_top.%.lib: build/top/nce_top.lef
	$(call level_env,top) CORNER=$(shell echo $* | tr a-z A-Z) $(call layout,flow/abstract.tcl,build/top/abstract.$*.log)
# constraints with each budget's clock reference resolved on the routed layout, one file a level, mode and
# corner, for chip integration and flat timing
SIG_sdc/resolve = flow/resolve_sdc.tcl flow/views.tcl $(wildcard constraints/*.sdc)
define resolve_rule
build/sdc/nce_$(1).$(2).$(3).sdc: build/$(1)/eco.spef build/sdc/resolve.sig $(if $(filter top,$(1)),build/part/nce_part.$(3).lib)
	@mkdir -p build/sdc
	$(call level_env,$(1)) MODE=$(2) CORNER=$(shell echo $(3) | tr a-z A-Z) OUT=$$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/resolve_sdc.tcl > build/sdc/nce_$(1).$(2).$(3).log 2>&1
endef
$(foreach level,part top,$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call resolve_rule,$(level),$(mode),$(corner))))))
RESOLVED_SDC = $(foreach level,part top,$(foreach mode,func shift,$(foreach corner,ss tt ff,build/sdc/nce_$(level).$(mode).$(corner).sdc)))
resolved-sdc: $(RESOLVED_SDC)
.PHONY: resolved-sdc

HANDOFF_VIEWS = build/top/final.gds build/top/nce_top.lef build/top/nce_top.ss.lib build/top/nce_top.tt.lib \
  build/top/nce_top.ff.lib build/top/final.v build/top/final.ss.spef build/top/final.ff.spef build/part/final.v \
  build/part/final.ss.spef build/part/final.ff.spef build/part/nce_part.lef build/part/nce_part.ss.lib \
  build/part/nce_part.tt.lib build/part/nce_part.ff.lib
FLAT_REPORTS = $(foreach mode,func shift,$(foreach corner,ss ff,build/flat/$(mode).$(corner)))
# the flat timing reports must come from the same build: each must be newer than both levels' ECO databases,
# or flat timing is run again
handoff: $(HANDOFF_VIEWS)
	$(MAKE) -j6 resolved-sdc
	@stale=0; for report in $(FLAT_REPORTS); do \
	  for file in $$report.rpt $$report.summary.txt; do \
	    test -f $$file -a $$file -nt build/top/eco.odb -a $$file -nt build/part/eco.odb || stale=1; \
	  done; \
	done; \
	if [ $$stale = 1 ]; then $(MAKE) flat-timing || { echo "FAIL  handoff: flat timing did not pass"; exit 1; }; fi
	rm -rf build/handoff
	mkdir -p build/handoff
	cp build/top/final.gds build/handoff/nce_top.gds
	cp build/top/nce_top.lef build/top/nce_top.ss.lib build/top/nce_top.tt.lib build/top/nce_top.ff.lib build/handoff
	cp build/top/final.v build/handoff/nce_top.v
	cp build/top/final.ss.spef build/handoff/nce_top.ss.spef
	cp build/top/final.ff.spef build/handoff/nce_top.ff.spef
	cp build/part/nce_part.lef build/part/nce_part.ss.lib build/part/nce_part.tt.lib build/part/nce_part.ff.lib build/handoff
	cp build/part/final.v build/handoff/nce_part.v
	cp build/part/final.ss.spef build/handoff/nce_part.ss.spef
	cp build/part/final.ff.spef build/handoff/nce_part.ff.spef
	cp $(RESOLVED_SDC) build/handoff
	@for report in $(FLAT_REPORTS); do \
	  name=nce_top.flat.$$(basename $$report); \
	  cp $$report.rpt build/handoff/$$name.rpt; cp $$report.summary.txt build/handoff/$$name.summary.txt; \
	done
	@status=0; pids=; for corner in SS FF; do \
	  $(call level_env,part) CORNER=$$corner BUDGETS=build/handoff/nce_part.budgets.$$(echo $$corner | tr A-Z a-z).csv \
	    $(call layout,flow/budgets.tcl,build/part/budgets.$$corner.log) & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "^PASS\|^FAIL" build/part/budgets.SS.log build/part/budgets.FF.log; exit $$status
	cd build/handoff && sha256sum * > SHA256SUMS
.PHONY: handoff

# feed points of the drop analysis at both levels, from the top's grid: the landings of its straps on the
# partition, and the bumps of the top
power-sources: build/top/grid.odb
	$(call level_env,top) $(call layout,flow/power_sources.tcl,build/top/power_sources.log)
.PHONY: power-sources

# memory views without internal power, for the power and drop analysis
build/power/%.lib: flow/sram_views.py
	@mkdir -p $(@D)
	python3 flow/sram_views.py $(NLDM)/$*.lib $@
power-views: $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram_256x128,build/power/$(m).lib)
.PHONY: power-views

# floorplan and scan targets of each placed level
check-part check-top: check-%: build/%/detail_place.odb
	$(call level_env,$*) $(call layout,flow/check_floorplan.tcl,build/$*/check_floorplan.log); status=$$?; grep "^PASS\|^FAIL\|check of" build/$*/check_floorplan.log; exit $$status
.PHONY: check-part check-top

# super-low threshold share of each level's final layout, after the tree, the routed repairs and the ECO
slvt-share-part slvt-share-top: slvt-share-%:
	@python3 verif/slvt_share.py --name slvt-share-$* --def build/$*/eco.def
.PHONY: slvt-share-part slvt-share-top

# verification of the last netlist of each level
# the checks read the database of each level as it stands, and make part or make top brings it up to date
VERIF_STAGE ?= detail_place
VERIF := build/verif
MEMORY_MODELS := $(wildcard models/fakeram*.v)
or_fail = || { echo "FAIL  $@: $(1)"; exit 1; }

define write_netlist
	@mkdir -p $(VERIF)/$(1)
	@test -f build/$(1)/$(VERIF_STAGE).odb || { echo "FAIL  $@: no build/$(1)/$(VERIF_STAGE).odb (make $(1) first)"; exit 1; }
	@BUILD=build/$(1) STAGE=$(VERIF_STAGE) NETLIST=$(VERIF)/$(1)/$(VERIF_STAGE).v $(call layout,verif/netlist.tcl,$(VERIF)/$(1)/netlist.log) \
	  $(call or_fail,no netlist written (see $(VERIF)/$(1)/netlist.log))
endef

$(VERIF)/cells.v: verif/cell_models.py
	@mkdir -p $(@D)
	python3 verif/cell_models.py $@

# equivalence with the RTL, the partition alone and the top with the partitions as black boxes
# synthesis is run again for its inner stages, which guide the checker, and should give the flow's netlist
equiv-part:
	$(call write_netlist,part)
	@mkdir -p $(VERIF)/part/synth
	@$(call synthesize_stages,$(VERIF)/part/synth/stages,nce_part,constraints/nce_part.func.sdc,$(VERIF)/part/synth,$(part_FILES),$(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_64x256.lib) \
	  $(call or_fail,synthesis failed (see $(VERIF)/part/synth/synth.log))
	@cmp -s $(VERIF)/part/synth/synth.v build/part/synth.v || echo "note: synthesis of these sources differs from build/part/synth.v"
	bash verif/check.sh equiv-part $(VERIF)/equiv-part.log \
	  $(call equivalence,$(VERIF)/equiv-part,nce_part,$(VERIF)/part/$(VERIF_STAGE).v,clk,,$(part_MEMORIES),$(VERIF)/part/synth/stages,$(part_FILES))

equiv-top:
	$(call write_netlist,top)
	@mkdir -p $(VERIF)/top/synth
	@$(call synthesize_stages,$(VERIF)/top/synth/stages,nce_top,constraints/nce_top.func.sdc,$(VERIF)/top/synth,$(top_FILES),$(NLDM)/fakeram_256x128.lib build/part/nce_part.ss.lib,nce_part) \
	  $(call or_fail,synthesis failed (see $(VERIF)/top/synth/synth.log))
	@cmp -s $(VERIF)/top/synth/synth.v build/top/synth.v || echo "note: synthesis of these sources differs from build/top/synth.v"
	bash verif/check.sh equiv-top $(VERIF)/equiv-top.log \
	  $(call equivalence,$(VERIF)/equiv-top,nce_top,$(VERIF)/top/$(VERIF_STAGE).v,clk aclk,nce_part,$(top_MEMORIES),$(VERIF)/top/synth/stages,$(top_FILES))

# scan shift through every chain of the netlist, the partitions at the top from their own netlist
SCAN_PART_NETLIST ?= $(VERIF)/part/$(VERIF_STAGE).v
SCAN_TOP_NETLIST ?= $(VERIF)/top/$(VERIF_STAGE).v

scan-sim-part: $(VERIF)/cells.v
	$(call write_netlist,part)
	@mkdir -p $(VERIF)/scan-part
	@python3 verif/scan_bench.py --netlist $(SCAN_PART_NETLIST) --top nce_part --log build/part/cts.log \
	  --clocks clk --resets rst_n --output $(VERIF)/scan-part/scan_tb.sv $(call or_fail,no testbench)
	@printf '%s\n' $(VERIF)/cells.v $(MEMORY_MODELS) $(SCAN_PART_NETLIST) $(VERIF)/scan-part/scan_tb.sv > $(VERIF)/scan-part/files.f
	bash verif/check.sh scan-sim-part $(VERIF)/scan-part/sim.log $(call simulate_netlist,$(VERIF)/scan-part/files.f,scan_tb,1)

scan-sim-top: $(VERIF)/cells.v
	$(call write_netlist,part)
	$(call write_netlist,top)
	@mkdir -p $(VERIF)/scan-top
	@python3 verif/scan_bench.py --netlist $(SCAN_TOP_NETLIST) --top nce_top --log build/top/cts.log \
	  --block $(SCAN_PART_NETLIST) --block-log build/part/cts.log \
	  --clocks clk aclk --resets rst_n aresetn --output $(VERIF)/scan-top/scan_tb.sv $(call or_fail,no testbench)
	@printf '%s\n' $(VERIF)/cells.v $(MEMORY_MODELS) $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST) $(VERIF)/scan-top/scan_tb.sv > $(VERIF)/scan-top/files.f
	bash verif/check.sh scan-sim-top $(VERIF)/scan-top/sim.log $(call simulate_netlist,$(VERIF)/scan-top/files.f,scan_tb,1)

# four-state reset of the RTL top
reset-sim: $(VERIF)/cells.v
	@mkdir -p $(VERIF)/reset
	@printf '%s\n' $(VERIF)/cells.v $(MEMORY_MODELS) $(top_FILES) verif/reset_tb.sv > $(VERIF)/reset/files.f
	bash verif/check.sh reset-sim $(VERIF)/reset/sim.log $(call simulate_bench,$(VERIF)/reset/files.f,reset_tb,1)

.PHONY: equiv-part equiv-top scan-sim-part scan-sim-top reset-sim

# flat timing of the routed top, each partition read as its own netlist and parasitics
FLAT_SDC = $(foreach mode,func shift,$(foreach corner,ss ff,build/sdc/nce_top.$(mode).$(corner).sdc))
flat-timing:
	@$(MAKE) -j4 $(FLAT_SDC) > build/sdc.log 2>&1 || { echo "FAIL  flat timing: constraints not resolved (see build/sdc.log)"; exit 1; }
	@DESIGN=nce_top BUILD=build/top BLOCKS="$(top_BLOCKS)" MEMORIES="$(top_MEMORIES) $(part_MEMORIES)" \
	  bash verif/flat_timing.sh '$(call layout,verif/flat_timing.tcl,$$log)'
.PHONY: flat-timing

# clock arrival, skew and port skew of a routed level, one corner a session
clock-check-part clock-check-top: clock-check-%:
	@test -f build/$*/eco.odb || { echo "FAIL  $@: no build/$*/eco.odb (make $* first)"; exit 1; }
	@mkdir -p $(VERIF)/$*
	@status=0; for corner in SS FF; do \
	  $(call level_env,$*) CORNER=$$corner $(call layout,verif/clock_check.tcl,$(VERIF)/$*/clock_check.$$corner.log) || status=1; \
	  grep -h "^PASS\|^FAIL\|^note" $(VERIF)/$*/clock_check.$$corner.log; \
	done; exit $$status
.PHONY: clock-check-part clock-check-top

# mean clock arrivals and worst slacks of a routed level on the layout tool's extraction and on the flow's
extraction-compare-part extraction-compare-top: extraction-compare-%:
	@test -f build/$*/eco.spef || { echo "FAIL  $@: no build/$*/eco.spef (make $* first)"; exit 1; }
	@mkdir -p $(VERIF)/$*
	@for corner in SS FF; do for extraction in tool open; do \
	  log=$(VERIF)/$*/extraction_compare.$$extraction.$$corner.log; \
	  $(call level_env,$*) CORNER=$$corner EXTRACTION=$$extraction $(call layout,verif/extraction_compare.tcl,$$log); \
	  grep -h "^layout tool\|^open tool" $$log || { echo "FAIL  $@: see $$log"; exit 1; }; \
	done; done
.PHONY: extraction-compare-part extraction-compare-top

# the whole sign-off: both levels to GDS, the sign-off command on each, one at a time, and the own checks,
# then the hand-off views of that build; every step runs, and the target fails if any step did
# SIGNOFF_ARGS holds the release bars by default; SIGNOFF_ARGS=--record writes runs/signoff.csv instead, since the
# command refuses the two together
SIGNOFF_STEPS = part abstract-part top-routed power-views check-part check-top reset-sim
SIGNOFF_ARGS ?= --release
SIGNOFF_JOBS ?= 8
signoff:
	@failed=0; start=$$(date +%s); \
	stamp() { echo "signoff step $$1: $$2, $$(( $$(date +%s) - start )) s from the start"; }; \
	for step in $(SIGNOFF_STEPS); do $(MAKE) $$step && stamp $$step done || { failed=1; stamp $$step FAILED; }; done; \
	signoff run signoff/nce_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) && stamp nce_part done || { failed=1; stamp nce_part FAILED; }; \
	signoff run signoff/nce_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) && stamp nce_top done || { failed=1; stamp nce_top FAILED; }; \
	for step in scan-sim-part scan-sim-top equiv-part equiv-top; do \
	  $(MAKE) $$step VERIF_STAGE=eco && stamp $$step done || { failed=1; stamp $$step FAILED; }; \
	done; \
	for step in slvt-share-part slvt-share-top flat-timing clock-check-part clock-check-top handoff; do \
	  $(MAKE) $$step && stamp $$step done || { failed=1; stamp $$step FAILED; }; \
	done; \
	exit $$failed
.PHONY: signoff

# the checks of every landing
ci:
	bash .ci/checks.sh
.PHONY: ci

# the README's pictures of the routed levels
runs/part_routed.png: build/part/eco.def flow/picture.tcl
	$(call level_env,part) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/part/picture.log 2>&1
runs/top_routed.png: build/top/eco.def flow/picture.tcl
	$(call level_env,top) PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > build/top/picture.log 2>&1
picture: runs/part_routed.png runs/top_routed.png
.PHONY: picture
