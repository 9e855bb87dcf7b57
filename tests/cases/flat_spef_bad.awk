# One net left out of the tile's parasitics

# Drop the block of the net that ends at the bus_valid port
/^\*D_NET / {
    block = $0 "\n"
    inside = 1
    next
}

inside {
    block = block $0 "\n"
    if ($0 ~ /^\*P bus_valid O/) {
        dropped = 1
    }
    if ($0 ~ /^\*END/) {
        if (!dropped) {
            printf "%s", block
        }
        inside = 0
        dropped = 0
    }
    next
}

{
    print
}
