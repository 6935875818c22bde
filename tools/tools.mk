# synthesis: $(call synthesize,TOP,SDC,OUT_DIR,RTL_FILES,MACRO_LIBERTY,BLACK_BOXES)
synthesize = BLACK_BOXES="$(6)" gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) -- $(5) > $(3)/synth.log 2>&1

# layout: $(call layout,SCRIPT,LOG)
layout = laypnr -exit $(1) > $(2) 2>&1

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,JOB)
prove = eqcheck --config $(1)

# synthesis as above, writing also its inner stages for eqcheck: $(call synthesize_stages,STAGES_DIR,TOP,SDC,OUT_DIR,RTL_FILES,MACRO_LIBERTY,BLACK_BOXES)
synthesize_stages = BLACK_BOXES="$(7)" gatesyn tools/synth_stages.tcl $(1) $(2) $(3) $(4) $(5) -- $(6) > $(4)/synth.log 2>&1

# netlist simulation with the kit's cell models, without timing: $(call simulate_netlist,FILE_LIST,TOP,SEED)
simulate_netlist = poppy sim -nospecify --threads 8 -f $(1) --top $(2) --seed $(3)

# four-state simulation of a testbench: $(call simulate_bench,FILE_LIST,TOP,SEED)
simulate_bench = poppy sim --threads 8 -f $(1) --top $(2) --seed $(3)

# equivalence of a netlist with the RTL: $(call equivalence,OUT_DIR,TOP,NETLIST,CLOCKS,BLACK_BOXES,MACROS,STAGES_DIR,RTL_FILES)
equivalence = bash tools/equiv.sh $(1) $(2) $(3) "$(4)" "$(5)" "$(6)" $(7) -- $(8)
