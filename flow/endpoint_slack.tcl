# ENDPOINT SLACK
# The worst setup and hold slack of each timing endpoint over the corners
# loaded, one line each, for comparing the flow, flat timing and sign-off.
# Register and macro inputs are named by pin, outputs by port.
proc write_endpoint_slack {file} {
    set channel [open $file w]
    puts $channel "endpoint\tsetup_ns\thold_ns"
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        puts $channel [join [list [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
    }
    close $channel
}
