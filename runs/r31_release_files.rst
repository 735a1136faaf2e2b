Hand-off files, run r31
=======================

Written by ``scripts/release_files.py`` for run r31. Sizes are in bytes.

apricot_tnr
-----------

.. list-table:: build/apricot_tnr/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 164830000
     - ``aa739546702571c0f8a269ef74792e8c1930f967b68a2890c2e9751925e81f72``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 172717
     - ``804df789813ec650e12f10758845d652bb3035e31c81440fb507edd3ffcb0d13``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17455363
     - ``7770ff4b714262c789e406ddebc091eb69627b68f51c1a0d7ae9d38731f0ca82``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11887371
     - ``0f255b7709c796e02f618dc031f7daacbf9249bd144aeaf78a7dad847b29ecb1``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134240
     - ``743aa6cc5a2bd898ace0c65f98ad5a7cbfe1c4e5f307e41def30053d06296c99``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_ctile.g_256.u_macro/clk1, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 133414401
     - ``435bb3ca08dba9de7bb9bff0611a409e9f9eca2cfeb18f1bfd1a1295fe4cb323``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``0ea2e9df90ec81adbeb6e3d9728e2b20bc77a73c9971a60a7feb736851fd167b``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``41fdae284d4972f78cb47db4b0e552c9d0c3c50572b4eaed09ea66c5cb47874e``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 178174
     - ``db0604233c839e455aec08b1e5a50b34c5751f9344a0909307a403a14cf87f88``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3844242
     - ``7756bf53746688097ec4ea8a6b2ce97365e88a7206f614ae7e5365d404c29173``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 950432
     - ``cc8851f0cfa40be26d150d032f4512e16128815efb9088840159fe4da3383249``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 141997356
     - ``0528a0ee06717b285b2184a07a8c865f33c8d22c85cf04d5e4c2a5f4b9cd3969``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``3b231894f647716d9390ba0b2ff35bd015b4a161f63ad1ddd058d7902cd009c5``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``adb00a46a0c36f3df143f19139f6521ae8b1c96027428d89a598f8006cf8c37d``
     - shift constraints for the model
   * - ``interface.rst``
     - 12087
     - ``abcf8b4cff44ae956a9fc0e95854e1702bf351b9956feaf5d209d7f6b238255b``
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
     - 165216654
     - ``fb485a2346f6b28b655e1627a1d9b3e5bd0626d5ffbaa99a47d1785c2a179ee9``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 172717
     - ``804df789813ec650e12f10758845d652bb3035e31c81440fb507edd3ffcb0d13``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17489999
     - ``b233c7a2b7bdb92f687a2a84a4d10436ccbd9f999f71ee46a92fe86a8dc0c398``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11910391
     - ``c3bda4662185cc48d80304520e10804eead8133e25be430e2b875c8b170d6564``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134301
     - ``71cccd01627427bb6fa2180b927c7081524f6f362fd577d692b0953f32da30ef``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_ctile.g_256.u_macro/clk1, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 134196289
     - ``06b356b6eabbf285cc6781528eb83b322bca6ab859b0198e16479fa7f164e57a``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``9f4d8ab6a0fa193edbbcd7be4fea40c29903d17f42299986c3a51532d8de6948``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``7c2e0383b0eacf3d29fb4541c46a736da51c2e1570b1b6c68a343a7a18aea078``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 178174
     - ``db0604233c839e455aec08b1e5a50b34c5751f9344a0909307a403a14cf87f88``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3845974
     - ``11fd44b2be9c9a4ff71f3c93199925e868c7d8d8d28c2f4392816c99f83ede62``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 950129
     - ``b529e22ca5ca95bb038d120bee08d297a49547d8f9518daec5ce591bab07aaee``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 142857938
     - ``04a5fd9522bcac535e235147ec3d59a37c89120c19fd1e8ad78ea98476a03a10``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``9fdddb9f664a5fc0931a46f42bb08b60540e0afe87910d8f62c53b46af813226``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``bb953385656d82403724fbdaa93ac04dbb3502d5e41ecaf587b4df59a8735178``
     - shift constraints for the model
   * - ``interface.rst``
     - 12089
     - ``72f46f187fb3e5ddc8f3d2ada57b4c5b83d0f565c24a110604b1053f5d069fa4``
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
     - 165273532
     - ``b4e49bfad16ec563d09141f06130c10e76f109554059e79ce374b300eb47fa96``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 172717
     - ``2d0100b4333f7b18c4d196f454a91d041ec1d3e57a2fa91cb5720af2921667dc``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17493512
     - ``addc7e43e1eb1e45128563110c2f01c8b0894417cb076e8131c1470d484105ba``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11912980
     - ``c48b047a555e65ba8b36e07d649858676e97f711df4945439bdca75229c76ca4``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1133708
     - ``c2d61c9109de16af565d526cafc5901537f6f663b4dbc597529561534a2de0c6``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_ctile.g_256.u_macro/clk1, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 134275888
     - ``4c42d6492ebfadc282ddacebea24a24b7145fcb78ec6c487931813c7b5a4ab8f``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``771b595f2cca9e91b9f879c8c64c3d77dc194b1d3033da922b4a89e1dbefc35a``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``9f9198572d577f60a22e639ba14c21b97bef961224be3890725f2f32876374d2``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 178174
     - ``b2e72f552897b9dc04351bd97455c47234449e0824441278cb1609da2e1f91e0``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3848850
     - ``3f9ed4aaf5b7c8bca5765495be2a479fe506ae022290e4b58083d82ada3988a8``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 950348
     - ``cb98bc1c98139130fe007161efa6833b961e6e3b77753b9ae4222ecd122b1b0f``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 142917724
     - ``26fd361de9dbdb73094078c4e800b79e1a4fc45e4d92392f2fed758856adb399``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``8e6359e68d8bbc97a840cccfb8f27768dc6a23c7498e5c41058945f2d00adacf``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``0bc94b40abbd47d589a523fd99a960cb08617e8394cf81d04eb5c2be48fd6696``
     - shift constraints for the model
   * - ``interface.rst``
     - 12115
     - ``89c247ee77d8c840aac20b21af5ce30076366bab5ffc4a0ada6d16fcd8706d78``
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
     - 165699234
     - ``b0ac6fcea8a8b24f633bd7c3a68445abae4003524d8fe673e7ce87c13720d108``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 172717
     - ``804df789813ec650e12f10758845d652bb3035e31c81440fb507edd3ffcb0d13``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17531558
     - ``8dc26277b2be451bc706b543301590da4d569c334592a5b703a406d82fc89571``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11940202
     - ``e079314ea6cd118142072ddc9073271e64cde250fa512081c59d59dd688e4e67``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1134312
     - ``7f8207aabb4f8557ff6352bcf46cd5e9f35de6b6dd40c37a17cda16b068a3590``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_ctile.g_256.u_macro/clk1, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 135133715
     - ``6b044b0d81ff2f3b8329ba5e6bace001d41369da9e0b7142faf85e4123fc15fd``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``775f4f7f811d69bcacff3ea921611e7ab5f266cace48ba71028ca4ac5e4a850d``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``f8cf4358cdf643d8ebc63368f94c862e68e87ffc209e37c99b8c1bfd19bb73bf``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 178174
     - ``b2e72f552897b9dc04351bd97455c47234449e0824441278cb1609da2e1f91e0``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3850582
     - ``66985a9031c4aa3347ac89ae91f079931376b96cad5c84d8a8c816e79aea7569``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 950309
     - ``88b6900a08ffbe54f4aa87a829fc06309fd39a268cd786a72fc1621bc475aa55``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 143859716
     - ``576bf18178f95c4834eb51f12d5e9986ff9f663324d41e8847df06aeaac7b88c``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``3d61e37086c7ecd518cf275cf16c4989bb79eb3417d160638974ac5ee44fb61a``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``3ccd9a9e697d1dd4b321ca195bc92624bdaa7fa4bc3c8b7f3a875a5b3b71c634``
     - shift constraints for the model
   * - ``interface.rst``
     - 12117
     - ``c7835acc7f74013b7bb600685341197bdd5cd87d9cd0ec023d35d3a25380bffd``
     - ring register map
