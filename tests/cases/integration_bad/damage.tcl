# Faults for the integration check, applied to copies of good views in damage_dir

proc damage_read {path} {
    set in [open $path]
    set lines [split [string trimright [read $in] \n] \n]
    close $in
    return $lines
}

proc damage_write {path lines} {
    set out [open $path w]
    puts $out [join $lines \n]
    close $out
}

proc damage_find {lines start pattern} {
    set index [lsearch -regexp -start $start $lines $pattern]
    if {$index < 0} { error "damage: nothing matches $pattern" }
    return $index
}

set lef $damage_dir/sfb.lef
set lines [damage_read $lef]
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [join $lines \n] -> width height]} { error "damage: the abstract has no SIZE" }

# tf_valid moved from the west edge to the north edge
set pin [damage_find $lines 0 {^\s*PIN tf_valid$}]
set rect [damage_find $lines $pin {^\s*RECT\s}]
lset lines $rect [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$width / 2}] [expr {$height - 0.084}] [expr {$width / 2 + 0.024}] $height]

# VDD straps on M6
set pin [damage_find $lines 0 {^\s*PIN VDD$}]
set layer [damage_find $lines $pin {^\s*LAYER M7 ;}]
lset lines $layer [string map {M7 M6} [lindex $lines $layer]]

# an M2 obstruction in the south-east keep-out, 4 um in from the corner, and M6 blocked
# over the whole keep-out, whose size the check has read from the flow settings
set obstructions [damage_find $lines 0 {^\s*OBS$}]
set lines [linsert $lines $obstructions+1 "    LAYER M2 ;" \
    [format "      RECT %.3f 4 %.3f 6 ;" [expr {$width - 6}] [expr {$width - 4}]] \
    "    LAYER M6 ;" [format "      RECT %.3f 0 %.3f %.3f ;" [expr {$width - $keepout_size}] $width $keepout_size]]
damage_write $lef $lines

# reg_write renamed in the typical Liberty
set lib $damage_dir/sfb_typical.lib
set lines [damage_read $lib]
set pin [damage_find $lines 0 {^\s*pin\("reg_write"\)}]
lset lines $pin [string map {reg_write reg_wr} [lindex $lines $pin]]
damage_write $lib $lines

# tf_valid's setup arc at the slow corner shifted by 10 ps
set lib $damage_dir/sfb_slow.lib
set lines [damage_read $lib]
set pin [damage_find $lines 0 {^\s*pin\("tf_valid"\)}]
set setup [damage_find $lines $pin {timing_type : setup_rising;}]
set shifted 0
for {set index $setup} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*(timing\(\)|pin\()} $line]} break
    if {[regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        lset lines $index "$head[join [lmap value [split $numbers ,] { format %g [expr {$value + 10}] }] ,]$tail"
        incr shifted
    }
}
if {!$shifted} { error "damage: tf_valid has no setup values" }
damage_write $lib $lines
