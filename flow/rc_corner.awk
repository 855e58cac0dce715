# Writes the extraction rules of one RC corner from the nominal rules, with
# every capacitance of the coupling and fringe tables scaled by k and the
# resistance tables kept. The sign-off's slow corner takes the nominal
# capacitance times 1.12 and its fast corner times 0.88, with the same
# resistance.
/^Metal/ {
    resistance = ($3 == "RESOVER")
}
/^[0-9]/ && NF == 4 && !resistance {
    printf "%s %.6g %.6g %s\n", $1, $2 * k, $3 * k, $4
    next
}
{
    print
}
