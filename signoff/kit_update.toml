# Updated kit: Liberty and cell LEF without XOR2xp5, XNOR2xp5 and MAJIxp5, and extraction
# rules with M2 to M4 capacitance times 1.1, all derived into the build by make kit-update.
# The fakeram views and the technology LEF are the installed ones. The abstracts of the
# banned cells come last, only so that the frozen databases, which hold them, can be read;
# the Liberty has none of them, so a banned cell left in a layout has no timing and fails.

[platform]
lef = ["build/kit_update/lef/asap7_tech_1x_201209.lef", "build/kit_update/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit_legacy/banned_cells.lef"]

[[corner]]
name = "SS"
lib = ["build/kit_update/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
       "build/kit_update/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
       "build/kit_update/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
       "build/kit_update/lib/NLDM/fakeram_256x64.lib",
       "build/kit_update/lib/NLDM/fakeram7_256x32.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
       "build/kit_update/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
       "build/kit_update/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
       "build/kit_update/lib/NLDM/fakeram_256x64.lib",
       "build/kit_update/lib/NLDM/fakeram7_256x32.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
       "build/kit_update/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
       "build/kit_update/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
       "build/kit_update/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
       "build/kit_update/lib/NLDM/fakeram_256x64.lib",
       "build/kit_update/lib/NLDM/fakeram7_256x32.lib"]
rcx = "build/kit_update/rcx_patterns.rules"
