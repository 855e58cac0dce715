Written by scripts/timing_correlation.tcl for jrx_lane; slack in ns, '-' where a source has no such endpoint.

.. list-table:: jrx_lane, ten worst setup endpoints at the slow corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_descrambler.out_data[62]$_DFF_PP0_/SCD``
     - +0.394
     - +0.320
     - +2.061
     - -0.075
     - +1.666
   * - ``u_descrambler.out_data[47]$_DFF_PP0_/SCD``
     - +0.406
     - +0.322
     - +2.135
     - -0.084
     - +1.729
   * - ``u_descrambler.out_data[77]$_DFF_PP0_/SCD``
     - +0.432
     - +0.359
     - +1.518
     - -0.073
     - +1.085
   * - ``u_descrambler.out_data[11]$_DFF_PP0_/SCD``
     - +0.484
     - +0.413
     - +1.606
     - -0.071
     - +1.122
   * - ``sd_data_q[78]$_DFF_P_/D``
     - +0.538
     - +0.437
     - +0.574
     - -0.101
     - +0.036
   * - ``sd_data_q[40]$_DFF_P_/D``
     - +0.544
     - +0.445
     - +0.583
     - -0.099
     - +0.038
   * - ``sd_data_q[34]$_DFF_P_/D``
     - +0.548
     - +0.451
     - +0.588
     - -0.097
     - +0.041
   * - ``sd_data_q[38]$_DFF_P_/D``
     - +0.549
     - +0.450
     - +0.588
     - -0.099
     - +0.039
   * - ``sd_data_q[44]$_DFF_P_/D``
     - +0.555
     - +0.455
     - +0.592
     - -0.100
     - +0.038
   * - ``sd_data_q[35]$_DFF_P_/D``
     - +0.557
     - +0.462
     - +0.600
     - -0.095
     - +0.043

.. list-table:: jrx_lane, ten worst setup endpoints at the slow corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_descrambler.out_data[62]$_DFF_PP0_/SCD``
     - +0.394
     - +0.320
     - +2.061
     - -0.075
     - +1.666
   * - ``u_descrambler.out_data[47]$_DFF_PP0_/SCD``
     - +0.406
     - +0.322
     - +2.135
     - -0.084
     - +1.729
   * - ``u_gearbox.coarse_offset[0][5]$_DFF_PP0_/RESET_B``
     - -
     - +0.350
     - +2.760
     - -
     - -
   * - ``u_gearbox.coarse_offset[0][4]$_DFF_PP0_/RESET_B``
     - -
     - +0.350
     - +2.760
     - -
     - -
   * - ``u_gearbox.coarse_offset[0][6]$_DFF_PP0_/RESET_B``
     - -
     - +0.350
     - +2.761
     - -
     - -
   * - ``u_descrambler.out_data[77]$_DFF_PP0_/SCD``
     - +0.432
     - +0.359
     - +1.518
     - -0.073
     - +1.085
   * - ``u_gearbox.coarse_offset[1][5]$_DFF_PP0_/RESET_B``
     - -
     - +0.381
     - +2.791
     - -
     - -
   * - ``u_gearbox.coarse_offset[1][6]$_DFF_PP0_/RESET_B``
     - -
     - +0.381
     - +2.792
     - -
     - -
   * - ``u_gearbox.coarse_offset[1][4]$_DFF_PP0_/RESET_B``
     - -
     - +0.385
     - +2.795
     - -
     - -
   * - ``u_fec.u_table.mask[98]$_DFF_PP0_/RESET_B``
     - -
     - +0.395
     - +2.805
     - -
     - -

.. list-table:: jrx_lane, ten worst setup endpoints at the slow corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_fec.u_syndrome.remainder[23]$_DFF_P_/D``
     - +0.896
     - +0.455
     - +0.455
     - -0.441
     - -0.441
   * - ``u_fec.u_syndrome.remainder[6]$_DFF_P_/D``
     - +0.913
     - +0.475
     - +0.475
     - -0.438
     - -0.438
   * - ``u_fec.u_syndrome.remainder[3]$_DFF_P_/D``
     - +0.970
     - +0.491
     - +0.491
     - -0.479
     - -0.479
   * - ``u_fec.u_syndrome.remainder[20]$_DFF_P_/D``
     - +1.003
     - +0.522
     - +0.522
     - -0.481
     - -0.481
   * - ``sd_data_q[78]$_DFF_P_/D``
     - +0.538
     - +0.437
     - +0.574
     - -0.101
     - +0.036
   * - ``u_fec.u_syndrome.remainder[19]$_DFF_P_/D``
     - +0.971
     - +0.575
     - +0.575
     - -0.396
     - -0.396
   * - ``sd_data_q[40]$_DFF_P_/D``
     - +0.544
     - +0.445
     - +0.583
     - -0.099
     - +0.038
   * - ``sd_data_q[38]$_DFF_P_/D``
     - +0.549
     - +0.450
     - +0.588
     - -0.099
     - +0.039
   * - ``sd_data_q[34]$_DFF_P_/D``
     - +0.548
     - +0.451
     - +0.588
     - -0.097
     - +0.041
   * - ``u_fec.u_syndrome.remainder[2]$_DFF_P_/D``
     - +0.985
     - +0.589
     - +0.589
     - -0.396
     - -0.396

.. list-table:: jrx_lane, ten worst hold endpoints at the fast corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_sram3.u_macro/A_DIN[5]``
     - +0.111
     - +0.103
     - +0.103
     - -0.008
     - -0.008
   * - ``u_sram3.u_macro/A_DIN[11]``
     - +0.115
     - +0.106
     - +0.106
     - -0.009
     - -0.009
   * - ``u_sram3.u_macro/A_DIN[18]``
     - +0.116
     - +0.103
     - +0.103
     - -0.013
     - -0.013
   * - ``u_sram1.u_macro/A_ADDR[1]``
     - +0.122
     - +0.101
     - +0.101
     - -0.021
     - -0.021
   * - ``u_sram0.u_macro/A_ADDR[1]``
     - +0.122
     - +0.102
     - +0.102
     - -0.021
     - -0.021
   * - ``u_sram3.u_macro/A_DIN[17]``
     - +0.126
     - +0.113
     - +0.113
     - -0.013
     - -0.013
   * - ``u_sram0.u_macro/A_ADDR[3]``
     - +0.126
     - +0.104
     - +0.104
     - -0.022
     - -0.022
   * - ``u_sram1.u_macro/A_ADDR[3]``
     - +0.126
     - +0.104
     - +0.104
     - -0.022
     - -0.022
   * - ``u_sram3.u_macro/A_DIN[19]``
     - +0.127
     - +0.110
     - +0.110
     - -0.017
     - -0.017
   * - ``u_sram3.u_macro/A_DIN[15]``
     - +0.128
     - +0.109
     - +0.109
     - -0.018
     - -0.018

.. list-table:: jrx_lane, ten worst hold endpoints at the fast corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_sram1.u_macro/A_ADDR[1]``
     - +0.122
     - +0.101
     - +0.101
     - -0.021
     - -0.021
   * - ``u_sram0.u_macro/A_ADDR[1]``
     - +0.122
     - +0.102
     - +0.102
     - -0.021
     - -0.021
   * - ``out_data[92]``
     - +0.147
     - +0.102
     - -
     - -0.045
     - -
   * - ``u_sram3.u_macro/A_DIN[18]``
     - +0.116
     - +0.103
     - +0.103
     - -0.013
     - -0.013
   * - ``out_data[120]``
     - +0.153
     - +0.103
     - -
     - -0.051
     - -
   * - ``u_sram3.u_macro/A_DIN[5]``
     - +0.111
     - +0.103
     - +0.103
     - -0.008
     - -0.008
   * - ``out_data[95]``
     - +0.153
     - +0.104
     - -
     - -0.050
     - -
   * - ``u_sram0.u_macro/A_ADDR[3]``
     - +0.126
     - +0.104
     - +0.104
     - -0.022
     - -0.022
   * - ``u_sram3.u_macro/A_DIN[21]``
     - +0.135
     - +0.104
     - +0.104
     - -0.031
     - -0.031
   * - ``u_sram1.u_macro/A_ADDR[3]``
     - +0.126
     - +0.104
     - +0.104
     - -0.022
     - -0.022

.. list-table:: jrx_lane, ten worst hold endpoints at the fast corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_sram1.u_macro/A_ADDR[1]``
     - +0.122
     - +0.101
     - +0.101
     - -0.021
     - -0.021
   * - ``u_sram0.u_macro/A_ADDR[1]``
     - +0.122
     - +0.102
     - +0.102
     - -0.021
     - -0.021
   * - ``u_sram3.u_macro/A_DIN[18]``
     - +0.116
     - +0.103
     - +0.103
     - -0.013
     - -0.013
   * - ``u_sram3.u_macro/A_DIN[5]``
     - +0.111
     - +0.103
     - +0.103
     - -0.008
     - -0.008
   * - ``u_sram0.u_macro/A_ADDR[3]``
     - +0.126
     - +0.104
     - +0.104
     - -0.022
     - -0.022
   * - ``u_sram3.u_macro/A_DIN[21]``
     - +0.135
     - +0.104
     - +0.104
     - -0.031
     - -0.031
   * - ``u_sram1.u_macro/A_ADDR[3]``
     - +0.126
     - +0.104
     - +0.104
     - -0.022
     - -0.022
   * - ``u_sram3.u_macro/A_DIN[11]``
     - +0.115
     - +0.106
     - +0.106
     - -0.009
     - -0.009
   * - ``u_sram3.u_macro/A_DIN[6]``
     - +0.128
     - +0.107
     - +0.107
     - -0.021
     - -0.021
   * - ``u_sram3.u_macro/A_DIN[30]``
     - +0.134
     - +0.108
     - +0.108
     - -0.026
     - -0.026
