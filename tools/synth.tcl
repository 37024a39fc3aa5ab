# Synthesis of one level, run as: gatesyn tools/synth.tcl key value ...

set settings [dict create \
    top {} sources {} includes {} sdc {} sdc_dir {} out {} \
    tech_lef {} cell_lef {} cell_lib {} macro_libs {} macro_lefs {} \
    blackboxes {} dont_use {} threads 8]
foreach {key value} $argv {
    if {![dict exists $settings $key]} {
        error "unknown setting $key"
    }
    dict set settings $key $value
}
dict for {key value} $settings {
    set $key $value
}

foreach key {top sources sdc out tech_lef cell_lef cell_lib} {
    if {[dict get $settings $key] eq {}} {
        error "setting $key is empty"
    }
}
foreach path [concat $sources $sdc $tech_lef $cell_lef $cell_lib $macro_libs $macro_lefs] {
    if {![file exists $path]} {
        error "missing input $path"
    }
}

set_thread_count $threads

# Libraries
# The standard cells come first because the first library sets the units.
read_liberty $cell_lib
foreach path $macro_libs {
    read_liberty $path
}
set_dont_use -quiet $dont_use

# Technology and cell views
# Without the technology LEF the estimate falls back to the library's wire-load
# model, which inflates large blocks on this kit.
read_lef -tech $tech_lef
read_lef $cell_lef
foreach path $macro_lefs {
    read_lef $path
}

# Sources
set read_options [list -top $top]
foreach folder $includes {
    lappend read_options -include $folder
}
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options $sources

# Design rules
# Registers keep their names, polarity and count so that the register-level
# comparison against the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Constraints
if {$sdc_dir eq {}} {
    read_sdc $sdc
} else {
    read_sdc -read_dir $sdc_dir $sdc
}

# Build
file mkdir $out/reports
synthesize -stages $out/stages

# Results
write_netlist $out/$top.synth.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_self_check > $out/reports/self_check.txt
