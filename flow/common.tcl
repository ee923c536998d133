# Kit views and settings shared by every OpenROAD stage

# Results repeat exactly only at a fixed thread count, so each stage names its own.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 6}]

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# SS for setup, FF for hold, TT for power
# Views and reports take one corner a session. Clock tree and repair stages load SS
# and FF together (FLOW_CORNERS), so that hold repair keeps the setup slack.
set corners [env_or FLOW_CORNERS [env_or FLOW_CORNER SS]]
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
}
set vt_flavors {R L SL}
set macro_names {fakeram_256x64 fakeregfile_64x64}
set macro_lib_dir [env_or MACRO_LIB_DIR $repo_dir/build/macros]

# LEF
set design_input $::env(FLOW_IN)
if {[file extension $design_input] eq ".v"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macro_names {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach lef [env_or EXTRA_LEFS {}] {
        read_lef $lef
    }
}

# Liberty
suppress_message STA 1212
set lib_dir $platform_dir/lib/NLDM
foreach lib_corner $corners {
    set corner_option {}
    if {[llength $corners] > 1} {
        set corner_option [list -corner [string tolower $lib_corner]]
    }
    foreach flavor $vt_flavors {
        set vt ${flavor}VT
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
    }

    # SRAM views of the corner
    set macro_suffix [dict get {SS _ss TT "" FF _ff} $lib_corner]
    foreach macro $macro_names {
        read_liberty {*}$corner_option $macro_lib_dir/$macro$macro_suffix.lib
    }

    # A block's views come one corner a file, named by EXTRA_LIBS_SS and the like.
    # With several corners, a corner never falls back on EXTRA_LIBS, which is the
    # view of one corner.
    set extra_libs [env_or EXTRA_LIBS_$lib_corner {}]
    if {$extra_libs eq ""} {
        if {[llength $corners] > 1 && [env_or EXTRA_LIBS {}] ne ""} {
            error "common: EXTRA_LIBS_$lib_corner is needed with FLOW_CORNERS $corners"
        }
        set extra_libs [env_or EXTRA_LIBS {}]
    }
    foreach lib $extra_libs {
        read_liberty {*}$corner_option $lib
    }
}

# Design and constraints
if {[file extension $design_input] eq ".v"} {
    read_verilog $design_input
    link_design $::env(FLOW_DESIGN)
} else {
    read_db $design_input
}

# A constraint that matches nothing stops every stage.
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-\d+\][^\n]*not found} $sdc_messages unmatched]} {
    error "constraints: $unmatched"
}

# Parasitics estimate
source $platform_dir/setRC.tcl

# The platform's clock wire estimate is an average of 51 ohm/um, while the tree is
# routed on M5 at 19 ohm/um. Without this the estimated insertion delay doubles.
set_wire_rc -clock -layer M5

# Routing layers
# A partition routes signals up to M6 and the top up to M7. Tracks exist only once
# the floorplan is made.
set top_routing_layer [env_or FLOW_TOP_LAYER M6]
if {[file extension $design_input] ne ".v"} {
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
}
