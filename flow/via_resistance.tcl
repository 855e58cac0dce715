# VIA RESISTANCE
# The platform's layer parasitics give Via1 to TopVia2 a tenth of the
# resistance that the kit's technology LEF states (2 against 20 ohm a cut on
# Via1 to Via4). The estimates take a cut's resistance from set_layer_rc and
# the router's extraction from the database, which set_layer_rc writes too.
# Every cut layer gets the LEF's figure back, as the sign-off's extraction
# sets it, since the top's long nets otherwise read about a quarter of their
# resistance (runs/top-route-4.rst).
# The file is sourced into other scripts, so its names stay local to a lambda.
apply {{} {
    set tech [ord::get_db_tech]
    set source [open $::env(TECH_LEF)]
    set lines [split [read $source] \n]
    close $source

    set cuts {}
    set layer ""
    set cut 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set layer [lindex $words 1]
                set cut 0
            }
            TYPE {
                set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
            }
            RESISTANCE {
                if {$cut && [string is double -strict [lindex $words 1]]} {
                    dict set cuts $layer [lindex $words 1]
                }
            }
            END {
                if {[lindex $words 1] eq $layer} {
                    set layer ""
                    set cut 0
                }
            }
        }
    }
    if {![dict size $cuts]} {
        error "via_resistance: no cut layer with a resistance in $::env(TECH_LEF)"
    }

    # Liberty sets the units of set_layer_rc, kilohm here. A session without
    # Liberty, such as an extraction, writes the database alone.
    set timed [llength [get_libs -quiet *]]
    dict for {name ohms} $cuts {
        set found [$tech findLayer $name]
        if {$found eq "NULL"} {
            error "via_resistance: the database has no layer $name"
        }
        if {$timed} {
            set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
        } else {
            $found setResistance $ohms
        }
        if {abs([$found getResistance] - $ohms) > 1e-6} {
            error "via_resistance: $name holds [$found getResistance] ohm, not the LEF's $ohms"
        }
    }
    puts "via resistance: [join [lmap {name ohms} $cuts {format "%s %s" $name $ohms}] {, }] ohm"
}}
