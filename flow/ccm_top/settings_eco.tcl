# ccm_top settings of the ECO stage

# The routed block goes on to the ECO Vt stage, with its extracted
# parasitics, without repair. On the global route the registers' core_clk
# latency spreads from 214 to 967 ps at the slow corner, and no data repair
# mends that. Setup repair there took the
# worst path from -290 to -74 ps, and the incremental reroute after it left
# -312 ps.
set eco_repair 0
