Hand-off files, run r23
=======================

Written by ``scripts/release_files.py`` for run r23. Sizes are in bytes.

apricot_tnr
-----------

.. list-table:: build/apricot_tnr/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 161428214
     - ``5e47a310bed3258c5be6683db554bfb8827614938757a16f34285ffd0d695982``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 176343
     - ``f24b6a9b357d546af13c08ea3028ed7607fff2b92fa291734d31031135992077``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16199166
     - ``a149ac76237368513d7030284baba662335c9c4407b17182e226cf621aeebfc9``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11137196
     - ``55066862a77faf42f36f31adfc2a3e58ed4a6c2c2fe4cc51d09641aadb1386ff``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134512
     - ``8cfed73061c74314f00f3aae1b42b52566798262b224bd3ea31a7e413bc450ab``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 128610838
     - ``59688dad72307bb43f49c8f3643157e4f1d49a24fc982cc14c89fcd90e564ce1``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``71c6079823d815de55f0f849c5c2686109fba42e7a24e573c58f9712d612dfb4``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``993352c50c9890bdec9e57b851a87f6860aadd8a3b484d14013e30b96763fba5``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 170630
     - ``33b88595058a4cb2b36771876d0116cc32ad094cc6421c9d97accc98f553f7f1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3806750
     - ``1b814f1dec896a7641e8581b2b864e86d1153dc0898579663f08bc9cfe6ad94c``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951951
     - ``72a411277a304618b803eedc1196c3b9272f73cbf9bc27c4c900036ef2910cbb``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 137046461
     - ``07b5edb7915004c7dfa122d619a7ecccf62230d1c5e3fa9cd6c2c53b834770cd``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``151bc8230e0a6c05cf58fcadd03019ecdccd6ec48909022b17e453336d493ad7``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``37bb1596f5f8df94fff9e1ff2d49c5c4753b178f51dfce70ccb425d3ab038000``
     - shift constraints for the model
   * - ``interface.rst``
     - 11002
     - ``74af74c8da6f26ea3a26d5e900516e6addb8ebea26e51e33b36e719be3bcaaa6``
     - ring register map

apricot_tnr_eco1
----------------

.. list-table:: build/apricot_tnr_eco1/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 161887060
     - ``0e21c1e23eb08075cb4083a589796df56b41786fd800eefc60c56b6bb6f0950d``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 176343
     - ``f24b6a9b357d546af13c08ea3028ed7607fff2b92fa291734d31031135992077``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16232668
     - ``302dafa760197e66b48457a2db79eac5c9efea9ced17971f6227ec2d5a3ed3ee``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11159676
     - ``e6c5d0f32387284b571a6828289ef6bd56a36ea82fd1a18d089c72729119f781``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134915
     - ``b5ce8c3bad9a1fde5f563909c90a41069796180b161c8b0b749528dca1be9301``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 129375093
     - ``8422110078fe118407b11a9ce82ef48db48683dea2210bff1b7e778abff8b8d6``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``160906c824144ce61ae96b6568578a2f98b470a2e95f3652e23f6b624ef332e2``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``5dc5e7e61858eb27f2e71fac6d7a76ec0d3a8c29eeba164eeb9b00089add675d``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 170630
     - ``33b88595058a4cb2b36771876d0116cc32ad094cc6421c9d97accc98f553f7f1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3808482
     - ``ebe3cc83332575d48a45181862a06b082e8b716f9090920182f53555c85acb28``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 952131
     - ``48e8bd3076d431d8dd2dac4d6cb4f802f0fa5b261646c2f9e26e0d5e3c8477b7``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 137872230
     - ``8ae9e58d91ff7aac6896f689339cecf98a412eb55044371e534d4dd9292fc321``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``2debf7df616cfd098a3620e1dc008b00af9a03965a2dc01079d5f5e792c7aeca``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``7236523e10ec67776c00f2ce76db92fd072ecf1f5c172b6a8db2eaa54f83a9c1``
     - shift constraints for the model
   * - ``interface.rst``
     - 11004
     - ``b409eac6e2a06f8df9f2b9675298ac9187fb0f255c2a325f0c09efc989a829ce``
     - ring register map

apricot_tnr_eco2
----------------

.. list-table:: build/apricot_tnr_eco2/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 161877042
     - ``77b79cfd5d270b79f1d111350ad34565c81fbcce63c6e35262467aa4c5c94b03``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 176343
     - ``f24b6a9b357d546af13c08ea3028ed7607fff2b92fa291734d31031135992077``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16235946
     - ``61fafa3b092bf3d70ccde545f345f09f8d8a8e89e71a3f214ac70dc3ee1c3b3a``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11162096
     - ``7eb0ca84e1c30187fa73fd1da10a67cd0859a64334f02ea4bcda52f6d2628a35``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134577
     - ``2c65f55c351d1c16c2bac51cfccba8db45b6fa8959282e96f2d651009d2b81f3``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 129273926
     - ``1347906dcac0d2037070a487e9d69ed20e98e78a4394e10d0a69a732a73a1ff5``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``9f3e701205022943ee7301e9f74b13b8fef26bdff97be9ac6e526f4392ebfa51``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``948a6f34c45d08ac9b39fd8a461d50b94b2438792e9050279cf67db1e515bd2b``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 170630
     - ``33b88595058a4cb2b36771876d0116cc32ad094cc6421c9d97accc98f553f7f1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3811358
     - ``c7e346e255b101f13e5d2d921cedb9e2027979cee12e84b2dbae6adfcc01064c``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951706
     - ``962adb024329d90988e6a7b5dde8e4c39553c05626dc917955933b729cfd8dd0``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 137764229
     - ``695889d795f4db0dc96ae573d51bb6b522b100190dc04792aa7b3bfb89bd7eaf``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``330a4b2311c5ba7801f37424b489c4b9756dbb7faa158b4ff2be32973e09f7de``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``31725fcceceb04dea700383394383bd2ed00cee70234e29baf7b0dc7b78d6d84``
     - shift constraints for the model
   * - ``interface.rst``
     - 11030
     - ``6bb81d5d7c5eb7cb0e576ac4db87a1cefba5ca66b63a301373c23a925f7a0188``
     - ring register map

apricot_tnr_eco1_eco2
---------------------

.. list-table:: build/apricot_tnr_eco1_eco2/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 162311676
     - ``b5c375853f34bf4b8318e2103cd4372a5023652b8ce27dcd5c18e1b429bdd337``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 176343
     - ``f24b6a9b357d546af13c08ea3028ed7607fff2b92fa291734d31031135992077``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16269973
     - ``c0271e8169a32d78b9d75fd33b20f452497335885922bf5977194353489b42ca``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11186751
     - ``e1c1dedb79c0affbe487a0d7a26c504394950d16413c4cea6d1433379df4bcc0``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134684
     - ``adac8a613b3074aac12a88762e25451db11e550482981e92d07807eb1b538bf7``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 130006978
     - ``78a722c3d6bffe9018f743d4428fe69e08afe596d63dfa4d28c978cbc85f3033``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``43d93da215f02b03ef0c4ab5ee8daada3e7e2faa461c0760780af35a32cc21f3``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``e377ccb89225cbcc5c705c7e7a73423ad311c7ce1f3da7d29bb7b95b670cbb6c``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 170630
     - ``33b88595058a4cb2b36771876d0116cc32ad094cc6421c9d97accc98f553f7f1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3813090
     - ``7d8912e1c2c45da89742f2d8215c1aeb7fc99111bd8084ab4bcd241293b7dff4``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951795
     - ``7e565e461f4d188543daabffa046503e9dafdb71cd2d125e18770ff6cfb7c963``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 138554602
     - ``fa88bcf5e37e7f7258bbfe4558abf21d938f4df80b05940392613f046b3d550f``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``8f39355214b3ea1fee304a5a3926544205c8a82e44e49e6e08bcae9c219b02dc``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``5f6d07d63c3e4f693366c6a8ab6d1a6e9e3e22adca65381d06fc2d7d9c097705``
     - shift constraints for the model
   * - ``interface.rst``
     - 11032
     - ``c454798a2bb251620020ccb7af41b9451c98d311220ba14b87e1cd75bf5b6f63``
     - ring register map
