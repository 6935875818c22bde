# synthesis: $(call synthesize,TOP,SDC,OUT_DIR,RTL_FILES,MACRO_LIBERTY,BLACK_BOXES)
synthesize = BLACK_BOXES="$(6)" gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) -- $(5) > $(3)/synth.log 2>&1

# layout: $(call layout,SCRIPT,LOG)
layout = laypnr -exit $(1) > $(2) 2>&1

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# equivalence: $(call prove,JOB)
prove = eqcheck --config $(1)
