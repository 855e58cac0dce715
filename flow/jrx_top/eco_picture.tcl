# PICTURE OF THE METAL-ONLY CHANGE
# The west end of the strip, where the spares of the change stand. Only the
# nets that the change made or rerouted are drawn, with the spare islands
# highlighted.
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
# Net names keep the DEF's escapes, which select reads as a pattern, so
# each escape and bracket matches as any character.
foreach name [split [string trim $::env(PICTURE_NETS)]] {
    set pattern [string map {\\ ? [ ? ] ?} $name]
    if {![select -type Net -name $pattern -highlight 0]} {
        error "eco picture: no net $name"
    }
}
foreach pattern $::env(PICTURE_CELLS) {
    select -type Inst -name $pattern -highlight 1
}
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE_PNG)
exit
