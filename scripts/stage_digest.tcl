# ============================================================================
# stage_digest.tcl : checksums of a stage database's DEF and netlist
# ============================================================================

# The DEF's header comments carry no date, but are left out all the same,
# so that only the design is compared.
set stage_db $::env(DIGEST_DB)
set work     $::env(DIGEST_WORK)
file mkdir $work

read_db $stage_db
set stage [file rootname [file tail $stage_db]]
write_def $work/$stage.def
write_verilog $work/$stage.v

set def_in  [open $work/$stage.def r]
set def_out [open $work/$stage.design.def w]
while {[gets $def_in line] >= 0} {
    if {![string match "#*" $line]} {
        puts $def_out $line
    }
}
close $def_in
close $def_out
