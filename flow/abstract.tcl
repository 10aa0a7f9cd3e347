# size and signal pins of a block abstract, for a grade that keeps the released outline
proc read_abstract {path} {
    set file [open $path]
    set pins {}
    set pin {}
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
            PIN {
                set pin [lindex $words 1]
                set use {}
                set shapes {}
            }
            USE { set use [lindex $words 1] }
            LAYER { set layer [lindex $words 1] }
            RECT { if {$pin ne {}} { lappend shapes [list $layer [lrange $words 1 4]] } }
            END {
                if {$pin eq {} || [lindex $words 1] ne $pin} continue
                if {$use eq "SIGNAL"} {
                    if {[llength $shapes] != 1} { error "pin $pin of $path is not one rectangle" }
                    lassign [lindex $shapes 0] layer rect
                    dict set pins $pin [dict create layer $layer rect $rect]
                }
                set pin {}
            }
        }
    }
    close $file
    if {![info exists size] || [dict size $pins] == 0} { error "no size or signal pins in $path" }
    return [dict create size $size pins $pins]
}
