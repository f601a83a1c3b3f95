# PIN BLOCKS
# An input pin that the abstract writer left without a gate area gets the
# value of area after its DIRECTION line, so that antenna checks at the next
# level treat the pin as a gate.
/^  PIN / {
    in_pin = 1; input = 0; has_area = 0; count = 0
}

in_pin {
    lines[++count] = $0
    if ($0 ~ /DIRECTION INPUT ;/) input = 1
    if ($0 ~ /ANTENNAGATEAREA/) has_area = 1
    if ($0 ~ /^  END /) {
        for (i = 1; i <= count; i++) {
            print lines[i]
            if (input && !has_area && lines[i] ~ /DIRECTION INPUT ;/) print "    ANTENNAGATEAREA " area " ;"
        }
        in_pin = 0
    }
    next
}

{ print }
