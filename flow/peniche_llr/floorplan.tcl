# peniche_llr floorplan: four partitions in a row over the south strip, RS engine in the north strip.
# Filled in once the partition's abstract exists.
error "peniche_llr floorplan: the partition's LEF view is not built yet"
