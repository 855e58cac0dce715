Written by scripts/timing_correlation.tcl for jrx_top; slack in ns, '-' where a source has no such endpoint.

.. list-table:: jrx_top, ten worst setup endpoints at the slow corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_lane2/sd_data[48]``
     - +0.570
     - +0.522
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[48]``
     - +0.571
     - +0.524
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[85]``
     - +0.585
     - +0.538
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[85]``
     - +0.587
     - +0.540
     - -
     - -0.047
     - -
   * - ``u_lane0/sd_data[48]``
     - +0.596
     - +0.552
     - -
     - -0.045
     - -
   * - ``u_lane2/sd_data[106]``
     - +0.598
     - +0.551
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[70]``
     - +0.599
     - +0.552
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[106]``
     - +0.600
     - +0.553
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[70]``
     - +0.601
     - +0.553
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[118]``
     - +0.606
     - +0.559
     - -
     - -0.047
     - -

.. list-table:: jrx_top, ten worst setup endpoints at the slow corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_lane2/sd_data[48]``
     - +0.570
     - +0.522
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[48]``
     - +0.571
     - +0.524
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[85]``
     - +0.585
     - +0.538
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[85]``
     - +0.587
     - +0.540
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[106]``
     - +0.598
     - +0.551
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[70]``
     - +0.599
     - +0.552
     - -
     - -0.047
     - -
   * - ``u_lane0/sd_data[48]``
     - +0.596
     - +0.552
     - -
     - -0.045
     - -
   * - ``u_lane3/sd_data[106]``
     - +0.600
     - +0.553
     - -
     - -0.047
     - -
   * - ``u_lane3/sd_data[70]``
     - +0.601
     - +0.553
     - -
     - -0.047
     - -
   * - ``u_lane2/sd_data[118]``
     - +0.606
     - +0.559
     - -
     - -0.047
     - -

.. list-table:: jrx_top, ten worst setup endpoints at the slow corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``lane1_sd_reset``
     - +1.057
     - +0.890
     - +0.893
     - -0.167
     - -0.165
   * - ``u_release.rel_run[3]$_DFF_PP0_/D``
     - +1.044
     - +0.917
     - +0.917
     - -0.127
     - -0.127
   * - ``u_release.rel_run[2]$_DFF_PP0_/D``
     - +1.053
     - +0.924
     - +0.924
     - -0.128
     - -0.128
   * - ``lane0_sd_reset``
     - +1.116
     - +0.928
     - +0.926
     - -0.188
     - -0.190
   * - ``u_release.rel_run[0]$_DFF_PP0_/D``
     - +1.070
     - +0.943
     - +0.943
     - -0.128
     - -0.128
   * - ``lane3_sd_reset``
     - +1.142
     - +0.957
     - +0.956
     - -0.185
     - -0.186
   * - ``lane2_sd_reset``
     - +1.144
     - +0.958
     - +0.958
     - -0.186
     - -0.186
   * - ``lane1_sd_polarity``
     - +1.224
     - +1.056
     - +1.058
     - -0.167
     - -0.165
   * - ``u_xbar.active[128]$_DFFE_PP1P_/D``
     - +1.238
     - +1.083
     - +1.083
     - -0.155
     - -0.155
   * - ``lane0_sd_polarity``
     - +1.282
     - +1.094
     - +1.091
     - -0.188
     - -0.191

.. list-table:: jrx_top, ten worst hold endpoints at the fast corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_reg_reset.stage1$_DFF_PN0_/SCD``
     - +0.087
     - +0.078
     - +0.078
     - -0.009
     - -0.009
   * - ``u_lemc.sysref_sample$_DFF_PP1_/D``
     - +0.097
     - +0.066
     - +0.062
     - -0.030
     - -0.035
   * - ``u_xbar.dac_data[14]$_DFF_PP0_/SCD``
     - +0.120
     - +0.090
     - +0.086
     - -0.029
     - -0.034
   * - ``u_xbar.dac_data[205]$_DFF_PP0_/SCD``
     - +0.122
     - +0.111
     - +0.111
     - -0.011
     - -0.011
   * - ``u_xbar.dac_data[221]$_DFF_PP0_/SCD``
     - +0.125
     - +0.111
     - +0.111
     - -0.015
     - -0.015
   * - ``u_xbar.dac_data[195]$_DFF_PP0_/SCD``
     - +0.126
     - +0.114
     - +0.114
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[212]$_DFF_PP0_/SCD``
     - +0.127
     - +0.115
     - +0.115
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[197]$_DFF_PP0_/SCD``
     - +0.128
     - +0.117
     - +0.117
     - -0.011
     - -0.011
   * - ``u_xbar.dac_data[227]$_DFF_PP0_/SCD``
     - +0.130
     - +0.112
     - +0.112
     - -0.019
     - -0.019
   * - ``u_xbar.dac_data[310]$_DFF_PP0_/SCD``
     - +0.131
     - +0.117
     - +0.117
     - -0.014
     - -0.014

.. list-table:: jrx_top, ten worst hold endpoints at the fast corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_lemc.sysref_sample$_DFF_PP1_/D``
     - +0.097
     - +0.066
     - +0.062
     - -0.030
     - -0.035
   * - ``u_reg_reset.stage1$_DFF_PN0_/SCD``
     - +0.087
     - +0.078
     - +0.078
     - -0.009
     - -0.009
   * - ``u_xbar.dac_data[14]$_DFF_PP0_/SCD``
     - +0.120
     - +0.090
     - +0.086
     - -0.029
     - -0.034
   * - ``u_xbar.dac_data[205]$_DFF_PP0_/SCD``
     - +0.122
     - +0.111
     - +0.111
     - -0.011
     - -0.011
   * - ``u_xbar.dac_data[221]$_DFF_PP0_/SCD``
     - +0.125
     - +0.111
     - +0.111
     - -0.015
     - -0.015
   * - ``u_xbar.dac_data[227]$_DFF_PP0_/SCD``
     - +0.130
     - +0.112
     - +0.112
     - -0.019
     - -0.019
   * - ``u_xbar.dac_data[195]$_DFF_PP0_/SCD``
     - +0.126
     - +0.114
     - +0.114
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[212]$_DFF_PP0_/SCD``
     - +0.127
     - +0.115
     - +0.115
     - -0.012
     - -0.012
   * - ``u_xbar.dac_data[226]$_DFF_PP0_/SCD``
     - +0.133
     - +0.115
     - +0.115
     - -0.018
     - -0.018
   * - ``u_xbar.dac_data[310]$_DFF_PP0_/SCD``
     - +0.131
     - +0.117
     - +0.117
     - -0.014
     - -0.014

.. list-table:: jrx_top, ten worst hold endpoints at the fast corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_lemc.sysref_sample$_DFF_PP1_/D``
     - +0.097
     - +0.066
     - +0.062
     - -0.030
     - -0.035
   * - ``u_reg_reset.stage1$_DFF_PN0_/SCD``
     - +0.087
     - +0.078
     - +0.078
     - -0.009
     - -0.009
   * - ``dac_data[18]``
     - +0.206
     - +0.141
     - +0.085
     - -0.065
     - -0.121
   * - ``u_xbar.dac_data[14]$_DFF_PP0_/SCD``
     - +0.120
     - +0.090
     - +0.086
     - -0.029
     - -0.034
   * - ``dac_data[10]``
     - +0.208
     - +0.143
     - +0.087
     - -0.065
     - -0.121
   * - ``dac_data[115]``
     - +0.210
     - +0.146
     - +0.089
     - -0.064
     - -0.120
   * - ``dac_data[0]``
     - +0.208
     - +0.146
     - +0.089
     - -0.062
     - -0.118
   * - ``dac_data[128]``
     - +0.216
     - +0.152
     - +0.096
     - -0.064
     - -0.120
   * - ``dac_data[42]``
     - +0.215
     - +0.153
     - +0.097
     - -0.062
     - -0.118
   * - ``dac_data[107]``
     - +0.218
     - +0.154
     - +0.097
     - -0.065
     - -0.121
