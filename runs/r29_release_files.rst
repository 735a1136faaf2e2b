Hand-off files, run r29
=======================

Written by ``scripts/release_files.py`` for run r29. Sizes are in bytes.

apricot_tnr
-----------

.. list-table:: build/apricot_tnr/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 166062250
     - ``3523f333c0544ec63d460dae9d92e46f0f258b25cc2dbbb3b09430a7668bff4d``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 173571
     - ``d5d5f7dbc042bf97f91b5c7aa15cb29a4d1327aa6de26198c8bc11d5ec8ca879``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17135561
     - ``d631539e89727cf3c7f2fe0f71955992cb9610b8663d01df5d54eb5f2dd4e25d``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11712571
     - ``40a02a535850cb0528b1bd030ce4b264aeabcef59150944ff4ee07a4337c6218``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1131652
     - ``056789dba49b3e93839295a3de05d1102dad6559b58b3b7c1d2d029cbd2996d2``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 134876650
     - ``27c8a8ba6484e903d39a10bf5d519640df7ddd1efadc761cfc4ec9abf19cb685``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``221d8f8f0ed25db6fdb1ca35a254d8a9da10e075caad5bb160c018de3844cf35``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``f10d63e70eed2e7d57576cfae01823a25137b887a377472e805be8ba99e74051``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 184906
     - ``18280cfc8bdebe20fd931d96c552dbfcd45519033717ee730598e42d4fc1a5a9``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3852296
     - ``a9ef698237d2634e77c75e18baeee51d57616992c70928d39aa4a78abd6577a3``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951679
     - ``e2f478fefd631d70408089c4aafb1a458db4cd0bd9ef513fb164f0203c9279cd``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 143465100
     - ``a54313ef27a7361bf23a4870def582de0b0c928c89336a0a21648b786a565d43``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``63fa584fad955114e7d3081e717b89e19427b39187e7b209505a0a56e6b617c5``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``85631ae516f82f906ebf713e2cc9066383a759ef66871aed1e0ad0a3823945cb``
     - shift constraints for the model
   * - ``interface.rst``
     - 11719
     - ``a8f4516f4dd02bbcb2ea60ff0928699dd76c2f16e629a3df02c2f55fdacf8c03``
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
     - 166493518
     - ``ffd6472a1ca6ebaeac33c5f2c45d40461e97e219393fecd6a74f3749a1d1119d``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 173571
     - ``d5d5f7dbc042bf97f91b5c7aa15cb29a4d1327aa6de26198c8bc11d5ec8ca879``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17168667
     - ``9d3463fbbb9f88a1e3c8e50f9767714172ef9cc9de08728d0a3c20d25b3c7188``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11735381
     - ``771b12161944f15dc94010d859a4cb8f28cadd0da93b54924a76310e7f8a3ce6``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1131706
     - ``3004e0d89bb8acfd756e236a01e1a7f51bc96bef60a7d155e881d4b86f7c0eb1``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 135672076
     - ``64c669a212d594949e6aa31a9e71d1c7a40d5931352e5c822d36a83879180659``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``a6049e8520b7a4e45d53a51a2c644e8d0d37206df4c27dd8acbc660bc3a010a4``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``1b87ddc6bdf1d6f372ff892e43d918767456152824c1cee3b6f9f943bbeb400e``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 184906
     - ``18280cfc8bdebe20fd931d96c552dbfcd45519033717ee730598e42d4fc1a5a9``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3854028
     - ``45a6f204e7b1e3ba7d129d347a93faf390bd8f0099c7866a899dbd372a74fc02``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951548
     - ``22587c7ce03903c39c4f1164ab439e9306c90c455f14c888cf3be9da90c2f035``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 144334461
     - ``e991f5f80efe370825dc4da0519f48a010aba9cb3936250d7ccb489f76187e70``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``9d2c532606caab7b091ba354d926436f1395f88fea02e19ea8511c4064048e60``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``6de8c922f6b2397f248c9aea7ed35e93ed79bfa8c8bd96d28c46af32a6ba96da``
     - shift constraints for the model
   * - ``interface.rst``
     - 11721
     - ``cb02b3b9fe3d0d4109b200c4e618bd929f21820db0c8956dbe9d68d9bedf3167``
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
     - 166523918
     - ``1716fe3bfaf131a56223e1b96ff9a393473db18c02b3f1d20d7a853e51c8550d``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 173571
     - ``d5d5f7dbc042bf97f91b5c7aa15cb29a4d1327aa6de26198c8bc11d5ec8ca879``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17181572
     - ``130db7124ef3c3c5860fb1ee1fa37f895616404f3b43871dc4f12c399625c038``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11742742
     - ``464e6636c8d7de904071637db9f2ab16f95294ef90f4989a9de8bd16c65a4847``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1131813
     - ``6998d5ace8652064188fabc0f154d2acc43a1e9ffc98bb37961510bd3b5e1e6f``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 135863013
     - ``642a79a20c5e423202f0f21d76e38499213fc3d9b4ada83dfec936c6121b093e``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``0783a6147139da0aded18cf303c157dbff5367ade202f56c9d2513d72a71971c``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``0b4323799b5230487e04fe6beb1cd4202470821948220f098a6cb51aa93c9d91``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 184762
     - ``5b96e0f40a51bc7e07e391d55ff38417dc6b66d1ac8f2947179f8478c486ff60``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3856736
     - ``62ee6717ac2960f79584d351a360bda9a89aa1d2da993dc168d580620a5dd80d``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951396
     - ``ca7146305cf5bd0798130b50e1f02c17a13b5cd63e825e746f297662d248c62e``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 144519456
     - ``b52b380dceba80614eac4fe7f8c34f14129668c0e99e92e9c7a0bf3375902ad7``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``9b0c5e0e2dd9b72fc45d2149887c78f0c69e898e3a00e767badde0943e304559``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``e00b69fd748e195661cc2a3bfbb511b1c5aa0df92c35d4fea2e65a4e11fece40``
     - shift constraints for the model
   * - ``interface.rst``
     - 11747
     - ``34a8473256a08012b8c1b4e05159be05d154300a227959dd9a1852d9682070d3``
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
     - 166997100
     - ``ac06b529726f32b5a3eeba9e6e74bcea5419e06161eb29e100ba59017131de39``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 173571
     - ``d5d5f7dbc042bf97f91b5c7aa15cb29a4d1327aa6de26198c8bc11d5ec8ca879``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17213716
     - ``685f4745b7966f3c3948fc7dac569daab99b03083a9465cbd914f748bed38fda``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11767098
     - ``2bd842facd030aad3bdc0afa16014f9070404b6c383a0561f4f596d97283ab91``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1131757
     - ``b551adde0c7bf7d13a1e52121136fbe192c4352ef03b3e48bb2227e422c99db9``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 136670644
     - ``06288c16cb9f3b2f0ec590abf4c51a90c085d36830227e45a3136c702837be3d``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``74c4b4ce9c1358e3e9c9275e7a8eb6319a7b72ff0213e337a79bc31342ef3ab0``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``5cf44184efc8b30518dc994ec20c60d88cdbfe38e47b4f28699457bc61cc144f``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 184762
     - ``5b96e0f40a51bc7e07e391d55ff38417dc6b66d1ac8f2947179f8478c486ff60``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3858468
     - ``8840f325b261913006f2f9cf398a7cfd415e076f62006733a17d93bac01b5a3a``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 951524
     - ``a17a4243b1658541f0a45e27920b99b884694b0c90f783b404f170f35c0e6c79``
     - timing model; estimate: the latest core_clk clock tree path ends at the SRAM pin u_bank1.g_512.u_macro/clk0, whose load is from the typical view
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 145398000
     - ``956148c3c45012157a30a9d2998e156d1cbbf14c41e8540f77ec77c197b028d8``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``df3b9e2f8e331ae2e9f0946cf518a69497c11b77a657b9e7110133a65cfb710c``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``0bf42d149c57b08f5ddab175a7a76610e0472c96e9ae0d02aeceb7acf4a677dc``
     - shift constraints for the model
   * - ``interface.rst``
     - 11749
     - ``02556d6652aafcc5ba51b8fb27247dac2ded5d156f6665593e5482c1dae6c4c6``
     - ring register map
