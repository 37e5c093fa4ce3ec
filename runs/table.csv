run,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC,cell_area_um2,utilization_pct,note
stub_channel_caps,detailed placement (stopped),,,,,,,,"throwaway top; legalization stalled on capped channels, see stub_detail_place_stall.rst"
stub_halos,placement,,,,0.099,,,,"throwaway top; halos, caps removed after global placement"
rtl_lanes8_snapshot,placement,21.2,0,-6.3,0.099,,8185.3,53.7,"RTL as first written, eight lanes; first outline derived from its synthesis"
rtl_lanes8,placement,66.3,0,-6.1,0.099,,8116.6,53.7,"committed RTL, eight lanes; see place_first.rst"
rtl_lanes6,placement,87.3,0,-8.1,0.099,,7718.1,54.0,"committed RTL, six lanes, outline derived again; see place_first.rst"
