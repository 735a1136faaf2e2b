Hand-off files, run r18
=======================

Written by ``scripts/release_files.py`` for run r18. Sizes are in bytes.

apricot_tnr
-----------

.. list-table:: build/apricot_tnr/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 172656852
     - ``61a069d48bfa18be98be00a6643b5bd7ec4ae6e30afa340a4e6b8ac940ea6874``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 175089
     - ``8154b7412300d9c5b67a72f7bcf70ac82b42d3657eb9c82dbd1da2d42be1887c``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16499074
     - ``01e73ce2ff0b96576ab84144e379b7d29034daa8c3b65979685f37238216edb7``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11282862
     - ``421811859376a3ffdc8ca899754366f5e2fee0949fd455b6d892b1a006ed5beb``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1154518
     - ``822fef6bad134286717bac96897ea680b195b60a272b806b6593e39f19c1980c``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 147986192
     - ``b740c24afe75333a70608c83e001414e42e57a932e1135370322683522d459ab``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``999c30b0fe802f96f599bb779328900f6df5676bda7d30d9745cc2059bc31ca3``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``738c94ea46ef9387410d94f6e8587df8ccba5d18494a4e12f9f086e9f5e6d50f``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 176550
     - ``b699a374698622f72e658402cd7d21eab27e17252cb46c93f364410510a16614``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3710898
     - ``90379e0060d73c03ffb89686f29dcad1bb2d2e264841a216942e2057b4c30862``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 985221
     - ``4649308048d4304b254f068838b44983fb12c440c13f4ebe81ce64655ca1601f``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_dwin.g_256.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 158237093
     - ``dcf880a221e088f6c545e5e617ca8eb25c5cce8d7db63342670c0cc69697ad9c``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``7fbbf737e24f2516b9bc9ac39378efbfc67e8d569a27605afd9d35cf7d28458a``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``a601b956b63c2a280f10325aa759a1025ef95a613aa1e88effe2da81897f0770``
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
     - 173020934
     - ``72c390ed7c6cf64bd7c81c1a9827dff91eecd644c1e28a3dd9cf591bc9b6b18b``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 175089
     - ``8154b7412300d9c5b67a72f7bcf70ac82b42d3657eb9c82dbd1da2d42be1887c``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16529282
     - ``e17d7aad79542c1649f92bc5a6459265561787d8b98fadd5cd44b237ac2a37ff``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11302444
     - ``0b032b8fe6f0d478e175628323fca05d4906faa7b5df55e0c972cd3a068919e4``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1154408
     - ``e3b69ccc1423ae47be9c0e2c663e1594936212234856b2f17834a07fdd011a83``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 148612862
     - ``593426f6b51d9ebbb4761d1c22a6850279b43996a50cfd54b6db307f0ee0f3a4``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``6b57da8aae97edc47c6124c1cad67666e4c420fdfad1c504a68bf694f2c8b193``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``ea30078b08a6b9d128b8e17031d51cfbf1a47741f02b048ad9143649799acaeb``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 176550
     - ``b699a374698622f72e658402cd7d21eab27e17252cb46c93f364410510a16614``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3712618
     - ``7e36543dcf89626f7337bde9d1a1770d962020a9ae6077ef80e2804a56ff30bf``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 985211
     - ``8fd210996181c05766d010b695b453180370f63fdcd6480fbd7e30ecb3effc3d``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_dwin.g_256.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 158908036
     - ``bafb6de6fff5768e5981be387576161051e4c484c090631983a846504db9b960``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``f2399dcdb0db1a5448d2e1c98fe1f7ad60c2787177c8c9b107e1754b33e1fe6d``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``12c136770883888f916f02948002c2788667053c0edf2e5777dab0b6ea4c1c96``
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
     - 173107534
     - ``b166738a4c2820437b3ae2b2636aa4e60a651cb41a4a27c249944fb0246a1edd``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 175089
     - ``8154b7412300d9c5b67a72f7bcf70ac82b42d3657eb9c82dbd1da2d42be1887c``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16541395
     - ``4f39ce4495a96760468300eaeaa62af3d60e47ae98d9bada2fb382bfcad0508e``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11310861
     - ``64d8c86c58db4c3cc9142866edc980fb3825e5013deb8d140e1bdbf5106a92c9``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1154546
     - ``dd876511dd147a26520efb5436c414b4aa4a8ce0ca3896b8d50d46e93c5ef935``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 148767545
     - ``9162f5fdde09360ef6ad529481222c3081e88c65d3d6e0c349ad7a6eb97e08d0``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``632c021a82ae793b0862ae125a40858ac4411b4cfde6685018be93809f7469a5``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``6a58d59bfc410fd7395e679d33372f7bdcb90aa877e9f9a98f67bf503631dc0e``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 176550
     - ``1cbc955e5dc81863f4cb28f44c2bfd67fbed33bb99904471b9242cf0d88e92e5``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3715506
     - ``309ae90525f3ca065372eb7dffb94d90422e2c160b44d911f7ab8b35efbe4eb4``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 984960
     - ``0ef95ec3793c518a7ba85ca8b2eb3c5ae95092c5ffa606503bec617515db83a8``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_dwin.g_256.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 159079593
     - ``ddbfa649c8cc949181bef7b8aafd0e82eed3001f374f42bee4a5541b0adb234e``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``e93f60bf4c50370d3a5b3a4baf9c2f786c8fc05f916f729a33e73145850f0e23``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``8243fbee3573456a22d8927f65ace458ac4bb3bdb6a3ee76831daca8f8b1d5c1``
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
     - 173393366
     - ``5023899b6d81c4c524b0b48181b144d5379ff8252eae831e8ac8de311d944134``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 175089
     - ``8154b7412300d9c5b67a72f7bcf70ac82b42d3657eb9c82dbd1da2d42be1887c``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 16565873
     - ``cfe35f7c4fd8d4e8ab280ac5066c978ecd78afc5166fc62b7c0304320c67d7df``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11329267
     - ``ad6bce90e0d98a85da045cb21656e786a44144406520ac86ad3e431bf0acb1cf``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1154446
     - ``811c6ba8882db287b6cb13813099be456cbb63041c7d19e19d85cd3fa08d462c``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 149249928
     - ``25580e64effae5e77227f6bee6ed7ca319f7a3bde5f0ff47ccbb73ecaa5799f9``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``e43ca0d353a5531b80cf4562cdc7243ebbd0cf4ec4cc14379ee8b71ad4fc796e``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``75e1e86ae7150100aa448465d1fa0923c4008e15e1bdbb486e03b57b41baa1f3``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 176550
     - ``1cbc955e5dc81863f4cb28f44c2bfd67fbed33bb99904471b9242cf0d88e92e5``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3717226
     - ``841cf1c1fdd4908d6524112f54ad2fd224e79520abee1871898cf577323c3751``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 984917
     - ``9e5df9fb8ef5a7d788754140aeb2512044f4663e096cd686dab5e6c694556ff8``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_dwin.g_256.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 159591914
     - ``99395c573bcec22161cb995c2e1683c2de9db869e9098b9c5f7cc136b38d7c1f``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``9a7c0c0b25657f01a371de6541d675283d784739b5b09b1de7b7b5a25d48df38``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``c98a0883490d6807254876065ee88756789bf0a512ce115cc26e7eacf2674eb9``
     - shift constraints for the model
   * - ``interface.rst``
     - 11032
     - ``c454798a2bb251620020ccb7af41b9451c98d311220ba14b87e1cd75bf5b6f63``
     - ring register map
