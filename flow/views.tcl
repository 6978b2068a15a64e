# ----------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block
# ----------------------------------------------------------------------------

set build $::env(BUILD)
set views $build/views
set top   $::env(TOP)
set step  $::env(VIEW_STEP)
if {$step ni {abstract constraints model}} { error "unknown VIEW_STEP $step" }
file mkdir $views

# The kit's extraction rules are nominal. Slow and fast take the capacitance
# 12% higher and lower, as the clock check does.
set scales {slow 1.12 typ 1.00 fast 0.88}

# ============================================================================
# Abstract and parasitics
# ============================================================================
if {$step eq "abstract"} {
    set_thread_count $::env(THREADS)
    read_db $build/routed.odb

    # Every layer that the block uses is closed over the whole die, so the chip
    # keeps Metal1 to TopMetal1 out of it and has TopMetal2 alone.
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $build/views_nominal.spef
    write_spef $nominal
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    file delete $nominal

    # The corners are scaled through the unit line, so a changed header must stop here.
    if {![regexp {\*C_UNIT 1 PF} $text]} {
        error "no *C_UNIT 1 PF line in the extracted SPEF"
    }
    dict for {corner scale} $scales {
        set channel [open $views/${top}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
    }
}

# ============================================================================
# Constraints of one mode
# ============================================================================
if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    source flow/kit.tcl
    read_db $build/routed.odb
    dict for {corner scale} $scales {
        read_spef -corner $corner $views/${top}_$corner.spef
    }

    # The port budgets count from the tree's mean arrival, which the helper that
    # the mode's SDC sources turns into a reference pin of this layout.
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    set written $build/views_$mode.sdc
    write_sdc -no_timestamp $written
    set channel [open $written]
    set lines [split [read $channel] \n]
    close $channel

    # write_sdc names the slow library in each set_driving_cell, which a session
    # holding only the typical or fast corner cannot find.
    set channel [open $views/${top}_$mode.sdc w]
    foreach line $lines {
        puts $channel [regsub {^(set_driving_cell) -library \S+} $line {\1}]
    }
    close $channel

    # The timing models are written without drivers, because write_timing_model
    # would count the clock port's driver into every arc.
    if {$mode eq "func"} {
        set channel [open $build/views_model.sdc w]
        foreach line $lines {
            if {![string match "set_driving_cell *" $line]} { puts $channel $line }
        }
        close $channel
    }
    file delete $written
}

# ============================================================================
# Timing model of one corner
# ============================================================================
# Only this corner's libraries are loaded, so no arc can take another corner's
# delays. The mode's derates stay, so the setup and hold arcs carry the
# block's own 5% OCV, while the clock-to-output arcs come out nominal.
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    set libraries [dict get {slow SLOW_LIBS typ TYP_LIBS fast FAST_LIBS} $corner]
    set_thread_count $::env(THREADS)
    foreach lib $::env($libraries) { read_liberty $lib }
    read_db $build/routed.odb
    read_spef $views/${top}_$corner.spef
    read_sdc $build/views_model.sdc
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
}
