Written by scripts/timing_correlation.tcl for jrx_top; slack in ns, '-' where a source has no such endpoint.

.. list-table:: jrx_top, ten worst setup endpoints at the slow corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_release.point_q$_DFF_PP0_/D``
     - +0.177
     - +0.180
     - +0.180
     - +0.003
     - +0.003
   * - ``u_lemc.lemc[4]$_DFF_PP0_/D``
     - +0.211
     - +0.440
     - +0.440
     - +0.229
     - +0.229
   * - ``u_release.window_q$_DFF_PP0_/D``
     - +0.269
     - +0.243
     - +0.243
     - -0.026
     - -0.026
   * - ``u_lemc.lemc[6]$_DFF_PP0_/D``
     - +0.343
     - +0.562
     - +0.562
     - +0.220
     - +0.220
   * - ``u_release.phase[6]$_DFFE_PP0P_/D``
     - +0.446
     - +0.695
     - +0.695
     - +0.249
     - +0.249
   * - ``u_lane1/sd_data[78]``
     - +0.505
     - +0.508
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[40]``
     - +0.514
     - +0.517
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[38]``
     - +0.519
     - +0.522
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[34]``
     - +0.519
     - +0.522
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[44]``
     - +0.524
     - +0.526
     - -
     - +0.003
     - -

.. list-table:: jrx_top, ten worst setup endpoints at the slow corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_release.point_q$_DFF_PP0_/D``
     - +0.177
     - +0.180
     - +0.180
     - +0.003
     - +0.003
   * - ``u_release.window_q$_DFF_PP0_/D``
     - +0.269
     - +0.243
     - +0.243
     - -0.026
     - -0.026
   * - ``u_lemc.lemc[4]$_DFF_PP0_/D``
     - +0.211
     - +0.440
     - +0.440
     - +0.229
     - +0.229
   * - ``u_lane1/sd_data[78]``
     - +0.505
     - +0.508
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[40]``
     - +0.514
     - +0.517
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[38]``
     - +0.519
     - +0.522
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[34]``
     - +0.519
     - +0.522
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[44]``
     - +0.524
     - +0.526
     - -
     - +0.003
     - -
   * - ``u_lane1/sd_data[41]``
     - +0.526
     - +0.529
     - -
     - +0.003
     - -
   * - ``u_lane0/sd_data[78]``
     - +0.541
     - +0.531
     - -
     - -0.010
     - -

.. list-table:: jrx_top, ten worst setup endpoints at the slow corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_release.point_q$_DFF_PP0_/D``
     - +0.177
     - +0.180
     - +0.180
     - +0.003
     - +0.003
   * - ``u_release.window_q$_DFF_PP0_/D``
     - +0.269
     - +0.243
     - +0.243
     - -0.026
     - -0.026
   * - ``u_lemc.lemc[4]$_DFF_PP0_/D``
     - +0.211
     - +0.440
     - +0.440
     - +0.229
     - +0.229
   * - ``u_lemc.lemc[6]$_DFF_PP0_/D``
     - +0.343
     - +0.562
     - +0.562
     - +0.220
     - +0.220
   * - ``u_release.phase[6]$_DFFE_PP0P_/D``
     - +0.446
     - +0.695
     - +0.695
     - +0.249
     - +0.249
   * - ``u_release.phase[10]$_DFFE_PP0P_/D``
     - +0.553
     - +0.784
     - +0.786
     - +0.231
     - +0.233
   * - ``u_release.phase[23]$_DFFE_PP0P_/D``
     - +0.641
     - +0.790
     - +0.790
     - +0.149
     - +0.149
   * - ``u_release.phase[22]$_DFFE_PP0P_/D``
     - +0.631
     - +0.798
     - +0.798
     - +0.167
     - +0.167
   * - ``u_lemc.lemc[5]$_DFF_PP0_/D``
     - +0.649
     - +0.836
     - +0.836
     - +0.187
     - +0.187
   * - ``u_release.phase[26]$_DFFE_PP0P_/D``
     - +0.670
     - +0.839
     - +0.839
     - +0.169
     - +0.169

.. list-table:: jrx_top, ten worst hold endpoints at the fast corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_xbar.dac_data[4]$_DFF_PP0_/SCD``
     - +0.069
     - +0.055
     - +0.049
     - -0.014
     - -0.020
   * - ``u_lemc.sysref_sample$_DFF_PP1_/D``
     - +0.089
     - +0.075
     - +0.069
     - -0.013
     - -0.019
   * - ``u_reg_reset.stage1$_DFF_PN0_/SCD``
     - +0.110
     - +0.090
     - +0.091
     - -0.021
     - -0.020
   * - ``u_xbar.dac_data[291]$_DFF_PP0_/SCD``
     - +0.115
     - +0.103
     - +0.103
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[285]$_DFF_PP0_/SCD``
     - +0.116
     - +0.104
     - +0.104
     - -0.011
     - -0.011
   * - ``u_lemc.lemc[6]$_DFF_PP0_/SCD``
     - +0.121
     - +0.109
     - +0.109
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[133]$_DFF_PP0_/SCD``
     - +0.127
     - +0.136
     - +0.136
     - +0.010
     - +0.010
   * - ``u_xbar.active[37]$_DFFE_PP1P_/SCD``
     - +0.128
     - +0.138
     - +0.138
     - +0.009
     - +0.009
   * - ``u_station1.out_data[87]$_DFF_P_/D``
     - +0.131
     - +0.177
     - +0.176
     - +0.045
     - +0.045
   * - ``u_xbar.dac_data[441]$_DFF_PP0_/SCD``
     - +0.132
     - +0.132
     - +0.132
     - -0.000
     - -0.000

.. list-table:: jrx_top, ten worst hold endpoints at the fast corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_xbar.dac_data[4]$_DFF_PP0_/SCD``
     - +0.069
     - +0.055
     - +0.049
     - -0.014
     - -0.020
   * - ``u_lemc.sysref_sample$_DFF_PP1_/D``
     - +0.089
     - +0.075
     - +0.069
     - -0.013
     - -0.019
   * - ``u_reg_reset.stage1$_DFF_PN0_/SCD``
     - +0.110
     - +0.090
     - +0.091
     - -0.021
     - -0.020
   * - ``u_xbar.dac_data[291]$_DFF_PP0_/SCD``
     - +0.115
     - +0.103
     - +0.103
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[285]$_DFF_PP0_/SCD``
     - +0.116
     - +0.104
     - +0.104
     - -0.011
     - -0.011
   * - ``u_lemc.lemc[6]$_DFF_PP0_/SCD``
     - +0.121
     - +0.109
     - +0.109
     - -0.012
     - -0.012
   * - ``u_reg_port.hold_wdata[1]$_DFFE_PP_/D``
     - +0.132
     - +0.113
     - +0.114
     - -0.020
     - -0.019
   * - ``u_reg_port.hold_wdata[14]$_DFFE_PP_/D``
     - +0.141
     - +0.119
     - +0.120
     - -0.022
     - -0.021
   * - ``u_reg_port.hold_wdata[13]$_DFFE_PP_/D``
     - +0.140
     - +0.120
     - +0.121
     - -0.020
     - -0.019
   * - ``u_reg_port.hold_wdata[11]$_DFFE_PP_/D``
     - +0.140
     - +0.120
     - +0.121
     - -0.020
     - -0.019

.. list-table:: jrx_top, ten worst hold endpoints at the fast corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_xbar.dac_data[4]$_DFF_PP0_/SCD``
     - +0.069
     - +0.055
     - +0.049
     - -0.014
     - -0.020
   * - ``u_lemc.sysref_sample$_DFF_PP1_/D``
     - +0.089
     - +0.075
     - +0.069
     - -0.013
     - -0.019
   * - ``u_reg_reset.stage1$_DFF_PN0_/SCD``
     - +0.110
     - +0.090
     - +0.091
     - -0.021
     - -0.020
   * - ``u_xbar.dac_data[291]$_DFF_PP0_/SCD``
     - +0.115
     - +0.103
     - +0.103
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[285]$_DFF_PP0_/SCD``
     - +0.116
     - +0.104
     - +0.104
     - -0.011
     - -0.011
   * - ``dac_data[31]``
     - +0.203
     - +0.171
     - +0.105
     - -0.032
     - -0.098
   * - ``u_lemc.lemc[6]$_DFF_PP0_/SCD``
     - +0.121
     - +0.109
     - +0.109
     - -0.012
     - -0.012
   * - ``dac_data[53]``
     - +0.198
     - +0.162
     - +0.110
     - -0.036
     - -0.089
   * - ``dac_data[127]``
     - +0.211
     - +0.176
     - +0.110
     - -0.035
     - -0.101
   * - ``dac_data[25]``
     - +0.206
     - +0.178
     - +0.112
     - -0.028
     - -0.094
