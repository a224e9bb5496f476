include = "signoff/padma_rrc.limits.toml"
design = "design.json"

[files]
synth = "build/padma_rrc/1_synth.v"
def = "build/padma_rrc/6_final.def"
gds = "build/padma_rrc/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
