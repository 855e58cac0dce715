Written by scripts/timing_correlation.tcl for jrx_lane; slack in ns, '-' where a source has no such endpoint.

.. list-table:: jrx_lane, ten worst setup endpoints at the slow corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_descrambler.out_data[8]$_DFF_PP0_/SCD``
     - +0.223
     - +0.153
     - +1.272
     - -0.069
     - +1.050
   * - ``u_descrambler.out_data[116]$_DFF_PP0_/SCD``
     - +0.252
     - +0.179
     - +1.637
     - -0.073
     - +1.384
   * - ``u_descrambler.out_data[3]$_DFF_PP0_/SCD``
     - +0.370
     - +0.296
     - +1.549
     - -0.073
     - +1.179
   * - ``u_fec.u_table.entry_top[1][10]$_DFFE_PP_/D``
     - +0.371
     - +0.168
     - +0.168
     - -0.203
     - -0.203
   * - ``u_fec.u_table.entry_top[1][7]$_DFFE_PP_/D``
     - +0.381
     - +0.177
     - +0.177
     - -0.205
     - -0.205
   * - ``u_fec.u_table.entry_top[1][0]$_DFFE_PP_/D``
     - +0.385
     - +0.182
     - +0.182
     - -0.203
     - -0.203
   * - ``u_fec.u_table.entry_top[1][1]$_DFFE_PP_/D``
     - +0.386
     - +0.183
     - +0.183
     - -0.204
     - -0.204
   * - ``u_fec.u_table.entry_top[1][2]$_DFFE_PP_/D``
     - +0.388
     - +0.183
     - +0.183
     - -0.205
     - -0.205
   * - ``u_fec.u_table.entry_top[1][4]$_DFFE_PP_/D``
     - +0.390
     - +0.191
     - +0.191
     - -0.199
     - -0.199
   * - ``u_fec.u_table.entry_pattern[1][1]$_DFFE_PP_/D``
     - +0.397
     - +0.196
     - +0.196
     - -0.201
     - -0.201

.. list-table:: jrx_lane, ten worst setup endpoints at the slow corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_descrambler.out_data[68]$_DFF_PP0_/RESET_B``
     - -
     - +0.150
     - +2.201
     - -
     - -
   * - ``sts_header_lock$_DFF_PP0_/RESET_B``
     - -
     - +0.150
     - +2.201
     - -
     - -
   * - ``u_descrambler.out_data[66]$_DFF_PP0_/RESET_B``
     - -
     - +0.150
     - +2.202
     - -
     - -
   * - ``u_descrambler.out_data[65]$_DFF_PP0_/RESET_B``
     - -
     - +0.150
     - +2.202
     - -
     - -
   * - ``u_descrambler.out_data[85]$_DFF_PP0_/RESET_B``
     - -
     - +0.150
     - +2.202
     - -
     - -
   * - ``u_descrambler.out_data[64]$_DFF_PP0_/RESET_B``
     - -
     - +0.150
     - +2.202
     - -
     - -
   * - ``u_descrambler.out_data[8]$_DFF_PP0_/SCD``
     - +0.223
     - +0.153
     - +1.272
     - -0.069
     - +1.050
   * - ``u_descrambler.out_data[101]$_DFF_PP0_/RESET_B``
     - -
     - +0.157
     - +2.209
     - -
     - -
   * - ``u_descrambler.out_data[100]$_DFF_PP0_/RESET_B``
     - -
     - +0.165
     - +2.217
     - -
     - -
   * - ``u_fec.u_table.entry_top[1][10]$_DFFE_PP_/D``
     - +0.371
     - +0.168
     - +0.168
     - -0.203
     - -0.203

.. list-table:: jrx_lane, ten worst setup endpoints at the slow corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_fec.u_table.entry_top[1][10]$_DFFE_PP_/D``
     - +0.371
     - +0.168
     - +0.168
     - -0.203
     - -0.203
   * - ``u_fec.u_table.entry_top[1][7]$_DFFE_PP_/D``
     - +0.381
     - +0.177
     - +0.177
     - -0.205
     - -0.205
   * - ``u_fec.u_table.entry_top[1][0]$_DFFE_PP_/D``
     - +0.385
     - +0.182
     - +0.182
     - -0.203
     - -0.203
   * - ``u_fec.u_table.entry_top[1][1]$_DFFE_PP_/D``
     - +0.386
     - +0.183
     - +0.183
     - -0.204
     - -0.204
   * - ``u_fec.u_table.entry_top[1][2]$_DFFE_PP_/D``
     - +0.388
     - +0.183
     - +0.183
     - -0.205
     - -0.205
   * - ``u_fec.u_table.entry_top[1][4]$_DFFE_PP_/D``
     - +0.390
     - +0.191
     - +0.191
     - -0.199
     - -0.199
   * - ``u_fec.u_table.entry_pattern[1][1]$_DFFE_PP_/D``
     - +0.397
     - +0.196
     - +0.196
     - -0.201
     - -0.201
   * - ``u_fec.u_table.entry_top[1][11]$_DFFE_PP_/D``
     - +0.406
     - +0.205
     - +0.205
     - -0.201
     - -0.201
   * - ``u_fec.u_table.entry_pattern[1][5]$_DFFE_PP_/D``
     - +0.410
     - +0.212
     - +0.212
     - -0.198
     - -0.198
   * - ``u_fec.u_table.entry_pattern[1][2]$_DFFE_PP_/D``
     - +0.416
     - +0.215
     - +0.215
     - -0.202
     - -0.202

.. list-table:: jrx_lane, ten worst hold endpoints at the fast corner by sign-off
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_sram3.u_macro/A_DIN[11]``
     - +0.086
     - +0.076
     - +0.076
     - -0.010
     - -0.010
   * - ``u_sram3.u_macro/A_DIN[5]``
     - +0.095
     - +0.087
     - +0.087
     - -0.008
     - -0.008
   * - ``u_read_control.read_address[3]$_DFF_PP0_/D``
     - +0.099
     - +0.057
     - +0.287
     - -0.041
     - +0.188
   * - ``u_read_control.read_address[0]$_DFF_PP0_/D``
     - +0.101
     - +0.060
     - +0.256
     - -0.041
     - +0.155
   * - ``u_sram0.u_macro/B_ADDR[5]``
     - +0.103
     - +0.080
     - +0.080
     - -0.023
     - -0.023
   * - ``u_sram3.u_macro/A_DIN[7]``
     - +0.104
     - +0.092
     - +0.092
     - -0.012
     - -0.012
   * - ``u_sram1.u_macro/B_ADDR[5]``
     - +0.104
     - +0.081
     - +0.081
     - -0.023
     - -0.023
   * - ``u_read_control.running$_DFF_PP0_/D``
     - +0.108
     - +0.067
     - +0.676
     - -0.041
     - +0.567
   * - ``u_sram3.u_macro/A_ADDR[2]``
     - +0.109
     - +0.086
     - +0.086
     - -0.023
     - -0.023
   * - ``u_sram3.u_macro/A_DIN[8]``
     - +0.110
     - +0.100
     - +0.100
     - -0.010
     - -0.010

.. list-table:: jrx_lane, ten worst hold endpoints at the fast corner by flow
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_read_control.read_address[3]$_DFF_PP0_/D``
     - +0.099
     - +0.057
     - +0.287
     - -0.041
     - +0.188
   * - ``u_read_control.read_address[0]$_DFF_PP0_/D``
     - +0.101
     - +0.060
     - +0.256
     - -0.041
     - +0.155
   * - ``u_read_control.running$_DFF_PP0_/D``
     - +0.108
     - +0.067
     - +0.676
     - -0.041
     - +0.567
   * - ``u_read_control.read_address[1]$_DFF_PP0_/D``
     - +0.122
     - +0.073
     - +0.283
     - -0.048
     - +0.161
   * - ``u_sram3.u_macro/A_DIN[11]``
     - +0.086
     - +0.076
     - +0.076
     - -0.010
     - -0.010
   * - ``u_read_control.read_address[2]$_DFF_PP0_/D``
     - +0.122
     - +0.078
     - +0.293
     - -0.044
     - +0.171
   * - ``u_sram0.u_macro/B_ADDR[5]``
     - +0.103
     - +0.080
     - +0.080
     - -0.023
     - -0.023
   * - ``u_sram1.u_macro/B_ADDR[5]``
     - +0.104
     - +0.081
     - +0.081
     - -0.023
     - -0.023
   * - ``u_sram3.u_macro/B_ADDR[4]``
     - +0.124
     - +0.082
     - +0.082
     - -0.042
     - -0.042
   * - ``u_read_control.read_address[4]$_DFF_PP0_/D``
     - +0.140
     - +0.083
     - +0.242
     - -0.057
     - +0.102

.. list-table:: jrx_lane, ten worst hold endpoints at the fast corner by flat
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Flow
     - Flat
     - Flow - sign-off
     - Flat - sign-off
   * - ``u_sram3.u_macro/A_DIN[11]``
     - +0.086
     - +0.076
     - +0.076
     - -0.010
     - -0.010
   * - ``u_sram0.u_macro/B_ADDR[5]``
     - +0.103
     - +0.080
     - +0.080
     - -0.023
     - -0.023
   * - ``u_sram1.u_macro/B_ADDR[5]``
     - +0.104
     - +0.081
     - +0.081
     - -0.023
     - -0.023
   * - ``u_sram3.u_macro/B_ADDR[4]``
     - +0.124
     - +0.082
     - +0.082
     - -0.042
     - -0.042
   * - ``u_sram2.u_macro/B_ADDR[4]``
     - +0.126
     - +0.085
     - +0.085
     - -0.042
     - -0.042
   * - ``u_sram3.u_macro/A_ADDR[2]``
     - +0.109
     - +0.086
     - +0.086
     - -0.023
     - -0.023
   * - ``u_sram3.u_macro/A_DIN[5]``
     - +0.095
     - +0.087
     - +0.087
     - -0.008
     - -0.008
   * - ``u_sram3.u_macro/A_DIN[7]``
     - +0.104
     - +0.092
     - +0.092
     - -0.012
     - -0.012
   * - ``u_sram3.u_macro/A_DIN[24]``
     - +0.126
     - +0.098
     - +0.098
     - -0.028
     - -0.028
   * - ``u_sram0.u_macro/B_ADDR[3]``
     - +0.122
     - +0.098
     - +0.098
     - -0.023
     - -0.023
