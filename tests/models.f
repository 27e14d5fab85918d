+define+FUNCTIONAL
tests/models/sg13g2_lgcp_1.sv
tests/models/sg13g2_slgcp_1.sv
tests/models/sg13g2_mux2_1.sv
tests/models/sg13g2_IOPadIn.sv
tests/models/sg13g2_IOPadOut16mA.sv
tests/models/sg13g2_IOPadInOut16mA.sv
tests/models/sg13g2_IOPadVdd.sv
tests/models/sg13g2_IOPadVss.sv
tests/models/sg13g2_IOPadIOVdd.sv
tests/models/sg13g2_IOPadIOVss.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
