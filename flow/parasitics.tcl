# ----------------------------------------------------------------------------
# parasitics.tcl : extracted wires by corner, as sign-off scales them
# ----------------------------------------------------------------------------

# Sign-off scales the nominal extraction by 1.12 at the slow corner and 0.88
# at the fast one. Repair on the routed layout reads the same, because a
# path of weak cells on long wires lost 0.5 ns of setup between the two.
proc read_corner_parasitics {spef} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    if {![regexp {\*C_UNIT 1 PF} $text]} { error "no *C_UNIT 1 PF line in $spef" }
    foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
        set scaled [file rootname $spef]_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $scaled
    }
}
