// Synthesized netlist with merged tree copies

module aurichalcite_sr (clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L \g_tree[0].u_tree.s02_sample[0]$_DFF_P_  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_L \g_tree[0].u_tree.u_s03_level.path_out[0]$_DFF_P_  (.CLK(clk));
  DFFHQNx1_ASAP7_75t_L \g_tree[1].u_tree.u_s03_level.path_out[0]$_DFF_P_  (.CLK(clk));
endmodule
