Hand-off files, run r26
=======================

Written by ``scripts/release_files.py`` for run r26. Sizes are in bytes.

apricot_tnr
-----------

.. list-table:: build/apricot_tnr/views
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
     - contents
   * - ``apricot_tnr.gds``
     - 166934732
     - ``664762e1724cc0ecff53d1a97cd2b7a69ea407f501834df9b2de6a9e31205750``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 177215
     - ``69d970dfafd11ed5d2400c4894b5cae3b3198fd124e3adf0e51ae021e3782c0d``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17155223
     - ``c823038e2ab046bd4ec07c5bce982580d49e94428c6b92594b47990b2773708f``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11719495
     - ``8b57a5811510c689a3214861b0aa5cbce7cbc478aca20c3e34ef0bfbe456f18e``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1132977
     - ``e464828e9c2ce2ec5580146e3781621e21c7f9a1ef6e291469a23c1aecf7fc59``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 136725413
     - ``2a8bef83a5d759dbfc17533b4c198e845728744581c9865cf1087997b3d66299``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``b01a5bf564ecd81095df2d8621dcedf35fbe072af18529234f42c879bdd4e331``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``f782e90843be1645a60da06ff56cb0f9cc6efec70d631fb891089e4b5fd8b02e``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 179654
     - ``fc4ce9caa213919f3f12135293111a20b3ea3e32c73b39dfe1eb6e8e404b5cb1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3845130
     - ``16946a1f90507fea1bab9987bc3c7c716cfc77262a85e47c81b91396a65fd784``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 954684
     - ``771f5a866bf1a8eea29468651151ba26842832c95d61d26ae9b8967354043fef``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 145770534
     - ``775b6ee873e8f4864a5fa56bca950520a17fe558d0c425c5ff34bf9c85673500``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``1c56b536accb9fef8e67477120364c7d38823d293ad5a757bc466c66d34d8f5e``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``74a7d35952644e257d3cc1e95f340fe1570e2f599b5bed805e1990b2a9b6be49``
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
     - 167431780
     - ``ab6bb87828abc7d9ab8d1ce30b9c10d4c69789464cdfe31e4cd0cbd8e0162d26``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 177215
     - ``69d970dfafd11ed5d2400c4894b5cae3b3198fd124e3adf0e51ae021e3782c0d``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17190054
     - ``13e9e94ae2ee907a302a26cdc165d046db4af99dc7edf03882fd997f98cefa38``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11742842
     - ``9bb3f3c9d6af7449f9bc2638eb35a7c1d9e19d72f980b00ed2f601993370dcfa``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1132837
     - ``2a56a265ee155616150a6329c8a114f97dc95b711ef98857c005bdb3c40fbf41``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 137641028
     - ``e802a330b99fcc81cf81e5996547ce11e3f05757378537424e34cfa7b2004ef4``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``82b82ab87000cfe49404aaf8625b2ec1810b5a1d3b740892064d0807f0294fe7``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``7168f8fb76b0571a22c9aa0a6c220c36d8e27fff162d9164f11bd7d3b5328895``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 179654
     - ``fc4ce9caa213919f3f12135293111a20b3ea3e32c73b39dfe1eb6e8e404b5cb1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3846862
     - ``08a4462b63b0a6c1748b6555d976163902d26f32d62a285476c592b1dffaeb0a``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 954682
     - ``0ec6e18edec6a2f780bf626679a1ee7ae79719f3fedc1f60d3112f10dfcd32ce``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 146766063
     - ``086ac834784bf816c2b00b6eadff984bc2fd210a5cdb61d844c03668782a9669``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``9b7706ed634231f663a400d164a7a5085925a97a289948c53a0c20d5f098a27f``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``3a2372e27c2c3534d6415ff63b572faba4cfae3c9476ef34b2040697d84af451``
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
     - 167416418
     - ``74c136e40247179211e5300ef5c86e48b78e7e235fbcf2fa4dfc6d8715b88bb9``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 177215
     - ``69d970dfafd11ed5d2400c4894b5cae3b3198fd124e3adf0e51ae021e3782c0d``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17200514
     - ``72d606afa552eb58cc0959d1e6ebc13f87309fb73638f747c1ee481d6f920978``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11749210
     - ``fbb143ff3bc5200bfbcf03000e70ab1cd365f5ba5d7cb84dd49ab04a9b9f15f8``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1131915
     - ``845b0c279abe95cf76f91476ec19c62fdf9c00e3899fba58f43b6cd1fc6eb8e7``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 137607434
     - ``37263d3b7b5d8e564b96eaa11e81dd074c24e9b69b51897f161647c84517b6bb``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``05eb37d48af2236570a5ee8923368e2a0b8c8edc3c9bd5d67306ea885f350589``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``f4a2f94f499d5ba2b0d0b54d4c7a16a7993bb864c2fed9af7410450cc361629a``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 179654
     - ``3ba8ecd228e56f9d5fe4a7c9fb7a251b29fdc7b0de05236e411d6a9959572d90``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3849738
     - ``641db7d581bd38badae5e969e3020e14cf4b96659861e817711cc0c1ba78e193``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 953933
     - ``9af18df52c2f9a0d489c6ae3ae7f2bdd85ea021b3fc127e71ba8178173f2a316``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 146718433
     - ``dc857a37716901f54a480d35ba4cefc8f6ab8d2e4ab551aee2e521dedb262e78``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``68a528c63be92c1491b0f184dd3abe399759668b6ae2fbb191db658cf6194ec1``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``12e124f56b3f31eb5bbf7cc81b6bf506e6f1277c60deed84c5ba8696847bffd9``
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
     - 167840320
     - ``66bba59b919b396fd3267df31eb4c9ebfdf3c8fe82434b56eb8ef8c406bd2ebe``
     - layout, with the cells' and SRAMs' layouts
   * - ``apricot_tnr.lef``
     - 177215
     - ``69d970dfafd11ed5d2400c4894b5cae3b3198fd124e3adf0e51ae021e3782c0d``
     - abstract
   * - ``apricot_tnr.pg.v``
     - 17231538
     - ``606ec9ce61f9c545d4f14c39d992f8631cc1492385631d3ee92174d8d769aa16``
     - netlist with supplies
   * - ``apricot_tnr.v``
     - 11772248
     - ``08a4a3a71bfef4c04afb10569586593567d02fb322c3a27d67f3a935ec3ea037``
     - netlist
   * - ``apricot_tnr_ff_n40C_1v95.lib``
     - 1132869
     - ``6d15bd1915f73068f871d326e47830d79166ed5f3c49b86ae0633208a0752048``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ff_n40C_1v95.spef``
     - 138473094
     - ``cc4e1d9b580a552495936bfe9843461d76c41570a4d9a7ef96081bbdb708b05c``
     - parasitics
   * - ``apricot_tnr_ff_n40C_1v95_func.sdc``
     - 118848
     - ``4829d8b698a16fccc48288dd3d5d385181c06b0fe2f53fdc3e6784fb61aa1f05``
     - func constraints for the model
   * - ``apricot_tnr_ff_n40C_1v95_shift.sdc``
     - 121347
     - ``858f5618d9688da298e87f7367710bb70d0f9b6999dd9be4a93ca0bd70fb0592``
     - shift constraints for the model
   * - ``apricot_tnr_func.sdc``
     - 179654
     - ``fc4ce9caa213919f3f12135293111a20b3ea3e32c73b39dfe1eb6e8e404b5cb1``
     - func constraints of the block
   * - ``apricot_tnr_shift.sdc``
     - 3851470
     - ``a4c755961b7e2831a47bfebd4fa0c9bb5313f20e8e9baa1772620fd5df2da4d5``
     - shift constraints of the block
   * - ``apricot_tnr_ss_100C_1v60.lib``
     - 954385
     - ``af684598d20096e97fc05d343a3bd6fdd43a5fe776bb6182abf95837627abfa6``
     - timing model; no arc passes through an SRAM
   * - ``apricot_tnr_ss_100C_1v60.spef``
     - 147655594
     - ``5224e2d913a84b1a96f530c6210f24715edee42248482b8718c10a3b6edf3223``
     - parasitics
   * - ``apricot_tnr_ss_100C_1v60_func.sdc``
     - 118995
     - ``f4f6628dee8b03efb41ed521aed93f1d7c80b4da5b0db6f9289144b9060b7137``
     - func constraints for the model
   * - ``apricot_tnr_ss_100C_1v60_shift.sdc``
     - 121347
     - ``936753b5fa78499334e0b1555dbb7d4ed4660bc4feddf7b9d4bcadb97dacb0c1``
     - shift constraints for the model
   * - ``interface.rst``
     - 11032
     - ``c454798a2bb251620020ccb7af41b9451c98d311220ba14b87e1cd75bf5b6f63``
     - ring register map
