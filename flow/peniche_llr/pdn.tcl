# peniche_llr power grid: M1/M2 rails, M5/M6 straps, M7 over the partitions' M6 pins.
# pdngen's M6 to M7 vias need the deck's cut pitch.
error "peniche_llr grid: not written yet"
