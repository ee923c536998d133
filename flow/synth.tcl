# Synthesis for either level, run as: yosys -c flow/synth.tcl
yosys -import

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set report_dir [env_or SYNTH_REPORT_DIR [file dirname $netlist]]
file mkdir [file dirname $netlist] $report_dir

# Slow corner Liberty
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_libs [env_or MACRO_LIBS {}]

# The first flavor gives the flops, ties and buffers.
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -lib -overwrite $lib
}

# Cells barred from mapping
# DFFHQx4 has no scan twin, so barring it leaves every flop a DFFHQN with an SDFH of
# the same footprint for the scan swap. The x1p and xp cells crowd the pin tracks.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# RTL
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
hierarchy -check -top $design

foreach module [env_or SYNTH_BLACKBOXES {}] {
    blackbox $module
}
hierarchy -check -top $design

# Coarse synthesis, hierarchy kept
synth -top $design -run :fine

# Units and flattening
# Every module that the top instantiates directly stays a unit of its own, so cells can
# be counted per unit and found by instance name. Units named in SYNTH_FLATTEN are
# merged into the top, and wrappers merge into the unit that holds them.
set flatten_units [env_or SYNTH_FLATTEN {}]
set modules [split [tee -q -s result.string select -list-mod =*] "\n"]
set units {}
foreach module [split [tee -q -s result.string select -list-mod $design/t:* %M] "\n"] {
    set module [string trim $module]
    if {$module eq "" || [rtlil::has_attr -mod $module blackbox]} {
        continue
    }
    set plain $module
    regexp {^\$paramod(?:\$[0-9a-f]+)?\\([^\\]+)} $module -> plain
    if {$plain in $flatten_units} {
        continue
    }
    # A parameterization takes the module's plain name, and every further one the
    # plain name with a number, so that each stays a unit. Left to flattening, equal
    # registers in several of its instances would merge into one.
    if {$plain ne $module} {
        set name $plain
        for {set number 1} {$name in $modules} {incr number} {
            set name ${plain}_$number
        }
        yosys rename $module $name
        chtype -map $module $name
        lappend modules $name
        set plain $name
    }
    setattr -mod -set keep_hierarchy 1 $plain
    lappend units $plain
}
flatten
opt_clean
puts "synth: units $units"

# Fine synthesis
# The platform's adder map (FAx1, HAxp5) makes slow carry chains at this clock, so adders
# stay as gates and carries use a Kogge-Stone tree.
synth -top $design -run fine:check -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Flop names
# Each flop is named after the register it holds, which keeps equivalence proofs
# simple and lets the scan and floorplan scripts find registers by name.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Logic mapping
setundef -zero
set abc_script $report_dir/abc.script
set channel [open $abc_script w]
puts $channel "&get -n\n&st\n&dch\n&nf"
for {set round 0} {$round < 5} {incr round} {
    puts $channel "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $channel "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $channel

set constraints $report_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
abc -script $abc_script -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Reports
tee -o $report_dir/synth_check.txt check
check -assert -mapped

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

# Cells per unit
set channel [open $report_dir/synth_stat.txt r]
set module ""
array set count {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        continue
    }
    if {$module eq "" || $module eq "design hierarchy"} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+cells$} $line -> number]} {
        set count($module,cells) $number
    } elseif {[regexp {Chip area for module '\\?(\S+)': (\S+)} $line -> name area]} {
        set count($module,area) $area
    } elseif {[regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_(\w+))$} $line -> number cell flavor]} {
        if {[string match DFF* $cell] || [string match SDF* $cell]} {
            incr count($module,flops) $number
        }
        if {[string match ICG* $cell]} {
            incr count($module,gates) $number
        }
        if {$flavor eq "SL"} {
            incr count($module,slvt) $number
        }
    }
}
close $channel

set channel [open $report_dir/synth_units.txt w]
puts $channel [format "%-16s %8s %8s %6s %10s" unit cells flops gates area_um2]
set total_cells 0
set total_slvt 0
foreach module [concat $units $design] {
    foreach key {cells flops gates slvt area} {
        if {![info exists count($module,$key)]} {
            set count($module,$key) 0
        }
    }
    puts $channel [format "%-16s %8d %8d %6d %10.1f" $module $count($module,cells) \
        $count($module,flops) $count($module,gates) $count($module,area)]
    incr total_cells $count($module,cells)
    incr total_slvt $count($module,slvt)
}
set slvt_pct [expr {100.0 * $total_slvt / max($total_cells, 1)}]
puts $channel [format "%-16s %8d" total $total_cells]
puts $channel [format "SLVT share %.1f%%" $slvt_pct]
close $channel
puts [exec cat $report_dir/synth_units.txt]

# The specification allows at most 35% of the cells in SLVT.
if {$slvt_pct > 35.0} {
    error "SLVT share [format %.1f $slvt_pct]% is over 35%"
}

write_verilog -noattr -noexpr -nohex -nodec $netlist
