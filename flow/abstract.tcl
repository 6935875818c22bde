set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/eco.odb
read_spef $::env(BUILD)/eco.spef
set ::clock_tree_built 1

# the model is written without port drivers, which it would otherwise count into every arc, so they are
# taken out of the constraints that it reads
set timing_model 1
set sdc [open constraints/$::env(DESIGN).func.sdc]
set text [read $sdc]
close $sdc
regsub -all -line {^\s*set_driving_cell .*$} $text {} text
set sdc [open $::env(BUILD)/abstract.sdc w]
puts -nonewline $sdc $text
close $sdc
read_sdc $::env(BUILD)/abstract.sdc

set view $::env(BUILD)/$::env(DESIGN)
write_timing_model -library_name $::env(DESIGN)_[string tolower $corner] $view.[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view.lef
}

# mean clock arrival at the block's registers, which the top's clock tree subtracts from its own, with the
# clock pin driven as the top drives it
set_driving_cell -lib_cell BUFx12f_ASAP7_75t_L -pin Y [get_ports clk]
set latency [open $view.[string tolower $corner].latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
