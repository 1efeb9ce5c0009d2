`verilator_config
// the PLL is a black box with ports only
lint_off -rule UNDRIVEN -file "*rtl/npu_pll.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/npu_pll.sv"
// register addresses are word addresses, the two byte bits select nothing
lint_off -rule UNUSEDSIGNAL -file "*npu_axi_regs.sv" -match "*s_axi_awaddr*"
lint_off -rule UNUSEDSIGNAL -file "*npu_axi_regs.sv" -match "*s_axi_araddr*"
// the activation ingress has no weight lists and no configuration flits
lint_off -rule UNUSEDSIGNAL -file "*npu_ingress.sv" -match "*wgt_broadcast*"
// the weight ingress takes no activation stream settings
lint_off -rule UNUSEDSIGNAL -file "*npu_ingress.sv" -match "*'ifm_kind'*"
lint_off -rule UNUSEDSIGNAL -file "*npu_ingress.sv" -match "*'ifm_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*npu_ingress.sv" -match "*'group_mask'*"
lint_off -rule UNUSEDSIGNAL -file "*npu_ingress.sv" -match "*'unit_words'*"
lint_off -rule UNUSEDSIGNAL -file "*npu_ingress.sv" -match "*'word_count'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*config_ready*"
// the tiles do not read the inputs of the router ports that the mesh edge leaves unbuilt: every north and
// south input and the east activation and weight inputs of column 3 stay open (their tie cells could not
// stand at the die edge; CAPERS-NPU specification, Mesh and routers)
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'act_n_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'act_n_out_credit'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'act_s_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'act_s_out_credit'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'wgt_n_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'wgt_n_out_credit'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'wgt_s_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'wgt_s_out_credit'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'psm_n_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'psm_n_out_credit'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'psm_s_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'psm_s_out_credit'*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'act_e_in_*"
lint_off -rule PINCONNECTEMPTY -file "*npu_top.sv" -match "*'wgt_e_in_*"
// the top's own two scan chains are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*npu_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDPARAM -file "*npu_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*npu_pkg.sv"
// the kit's cell models are read only for the clock gate cell
lint_off -file "*asap7sc7p5t_*"
// the synchronized lock also clears the register clock's copy of the core reset, which must close the write
// channel while the PLL is stopped; its release is timed as a recovery path on the root clock
lint_off -rule SYNCASYNCNET -file "*npu_top.sv" -match "*lock_core*"
