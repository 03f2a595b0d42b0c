# =============================================================================
# grt_layers.tcl
# Global routing capacity of the top's lower layers
# =============================================================================

# Detailed routing of run 28 took two hours. Its first pass left 9,609
# violations, 92% of them in the top's own rows (north band, lane channels)
# and 80% on M2 and M3, rising with the local demand for those tracks, while
# M4 and M5 stayed at 14% and 4% of their capacity. The guides are therefore
# kept further off M2 and M3, which moved M2 demand from 100k to 61k and M3
# from 141k to 114k tracks on run 28's database, with no overflow. Set here
# only, since the placer reads the same adjustments.
set_global_routing_layer_adjustment M2    0.60
set_global_routing_layer_adjustment M3    0.50
set_global_routing_layer_adjustment M4-M7 0.15
