# Every clock-to-output delay of prod_valid 20 ps longer
/^    (pin|bus)\(/ { inside = ($0 ~ /pin\("prod_valid"\)/) }
inside && /cell_(rise|fall)\(/ { table = 1 }
inside && table && /values\(/ { values = 1 }
values {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + 20)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}
values && /\);/ { values = 0; table = 0 }
{ print }
