`verilator_config

public_flat_rd -module "whanganui_ssm_tb" -var "disp_line_start"
public_flat_rd -module "whanganui_ssm_tb" -var "core_clk"
