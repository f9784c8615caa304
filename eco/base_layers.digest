# Base layer digest of pnm_echo, written by scripts/base_digest.tcl (make base_digest)
# from build/pnm_echo/11_eco.odb
block pnm_echo
units 1000
die 0 0 2271940 1632000
core 10120 10880 2261820 1621120
tile_size 200000
section instances 125214 aa0df8ed980f39233eb452a3812fcbc090f324e03e28ad11cac5d0ed71cc78b0
tile instances 0,0 1133 77eac24a0c3f8e8a6564aeda542603eef60b4e54f10ed03fa486fd7425c8e74b
tile instances 0,1 606 649ca19d1bf53e4dd6fc7a948c6ed07f649117a8eb7ddf4e199ec55430e2b1ce
tile instances 0,2 2689 5e78454569e219840866b85b2b7f4c667b88f4ac9f113a41149bd9ef22cdf686
tile instances 0,3 630 c43de28574bd8635365caa8dad13b5ad1f3893a16bab7fcecb4728c634d9412d
tile instances 0,4 1054 b4a96f6dbeee53fe2d146dd1554597f7195729b70fe3ca61b20d5a1233baa27a
tile instances 0,5 4934 973b63b00066e86f073fc9be30f1f752507e869e98953761293081a188c9fa3a
tile instances 0,6 665 86372b31a2471764312c66b55a2687d2e5302f385c9b1b9420874397e5f62584
tile instances 0,7 982 5f4939e69468f90497fb984fbe32100561147277205835b88be4730bad079686
tile instances 0,8 259 2e6f35c333eeff13d74e7e688a0290230ed2ea566249ede321eb1c151fe623c3
tile instances 1,0 728 52e1cdf9130a95d4e5d5c0cc6993279c600820a11a3ba7415df6788815feeec1
tile instances 1,2 2358 5b3cd9b5c2c9eabaad0115a3b1fcfaccf5ae607375d9d80344de51b06d52d463
tile instances 1,4 629 bfd1928db43d1643c0a73dd5bb407178e0208b6c9cdc6760795f84efdc34f14c
tile instances 1,5 4455 cb6d2056273cc3c4685cc2bcf9c48dfb10caec72df37f934889ae25c0abaff7b
tile instances 1,7 418 c18d0bb507b73df829ced7017f0b0af976e0630f32408c6c39a4c6326286d68e
tile instances 1,8 245 c8687b543b77b40bb289075382f9b4b22215ef8077e5972d1786ecd493a87cbc
tile instances 2,0 766 84791ca5106da7eb7a69be3dba5661fa38f1a4248f2f9af2da05f6e213bcd1d9
tile instances 2,2 2341 6f699e0fd35268b8643201dc5352b83d67e1d9bea8cbc8a33a321407fc470a2c
tile instances 2,4 480 77a043b9e5b4fdaf458f9ea094a02d01fdbdefeabf274f6d6091fc3501c33a95
tile instances 2,5 4178 52e9ede617c8314120e261d97d12d53048a87fe7a7008a20a2f3f0e6aa2545cd
tile instances 2,7 461 74f3983c4e150377c735e61a5327483c20a2d74c359e5cacba79833f190cd057
tile instances 2,8 240 724ea3de08d0346facb9811817959802cc7312074c86e537a6610d9f9d9223a3
tile instances 3,0 2138 d87af231b792486631276a613fb02d4b55256f498eb4d64f675381c01c4aec84
tile instances 3,1 1393 2a7b7d9180ba6f126cde462133c96cd417a40b92cc6c40d288f740b056760545
tile instances 3,2 2857 0e162e7f518636beca51da8329d44a5a1ad54c96731d2da9304ceb0b51d3d16b
tile instances 3,3 1325 968dc91f44d9105ff363e776e0626b8531b58ef349279ddc9c87cee9d0656aed
tile instances 3,4 2168 f897ed6bf74cd446bfa7d82dff57c3ee8ce658eaaaad2078a9d766fc34a23c1a
tile instances 3,5 5218 f738b4b224035a4db8500a77630ff90d8ee8019ec3341e7383723966636d08a0
tile instances 3,6 1550 eeb232eb789861da5fb841d22aeb7092bf5c131f4194bcae3e494a31de961e26
tile instances 3,7 1899 b83df80eb0670c494268d664230938b68527e27ae87a0cc6abad9b84e0a984fe
tile instances 3,8 259 22b67c92c7e6b016323047712f926a3b21a9ea33542f45da3bfc78481204882c
tile instances 4,0 712 cec0e308f9ef59c1e6201ab95c7880d41ff3f19842748347224e4fb23baccc3c
tile instances 4,2 2337 4217fb9b6e5cdb7cacdad6600d7a06b857dec55f135fc223a06de7ed47216814
tile instances 4,4 579 c644db8556760e4fdd85b270149009d926e3bd11af0c1e7b2e38ae4adc57a7cc
tile instances 4,5 4232 ce51ea9a91718129e606821cf6018bb0f9bd1599092d17d8f9691bcf09888a29
tile instances 4,7 444 caa28ed4503907208522f05d326981980531db50066970924c3ffed87e887f4d
tile instances 4,8 219 6496c28d6a85e7e5cdbf4938b9662077a09b07d792b4fa2d4c243c39ed2f4202
tile instances 5,0 770 e3c6c94dc52b6c89d5604820c71467d0a3684b46b86f7a81d8d55d3db2eb6677
tile instances 5,2 2250 5e885d5b6f2ebea6c52dd0b7bd82deb012c3fb06444c63b293975fd9b722673e
tile instances 5,4 537 ba8a85c5766263cb4b10e88d0fe007ee0548f14709ff017c0016b4fc0c5c16cf
tile instances 5,5 4435 beb4a86a7c0b19eb77ad73735cb4d2786d81c2151d833ba1135fe333327af203
tile instances 5,7 428 8378de639ad0c55fabb9c0c3c4c0cd7a8a5b7ec1e64c57b7b8017fcbe4762dcb
tile instances 5,8 236 f163f3292d34f197d75f88dca305bc0478ac6615bd6b330543257d05389b1fc7
tile instances 6,0 769 812da6198d1898a26f29ce70c3bea6147e97f17889d6e661a174a1a01e28b0cb
tile instances 6,2 2388 8aeca7a7d799af08c813ef07fdcdfede5fe69af3e6c70c6c8de4d521eed36ac2
tile instances 6,4 594 959915b946f9a12cfd3a92ae04dba86e2cb0b2660b3f35291502f968ff834883
tile instances 6,5 4458 bc7b06daede8094e0f1743549de23ce6fb46804285bf7c0d343a4e9b965adec0
tile instances 6,7 407 cc636c65346f4562234b8da131b24e5107e7b146ffdf5686ee6437e81fb29d10
tile instances 6,8 257 10dfbccf1881391dc73c64853369efb39680dca3000fcf9292a3ec606c55be39
tile instances 7,0 2042 1c9754b7c69bb8fea8a2f6283f1635b5161be044f949099c9d1a63a3c369f309
tile instances 7,1 1575 869756e03e314daa656d37a90abd73ce837922efefea91de5eff6fbd0af42707
tile instances 7,2 3224 47312e5d337d85cc137f51e1f09ed8cfb6411bc23e2de757fa590673933deb06
tile instances 7,3 1656 89b85611a6ea69e6f72a27fd2b336b8a029f8c872be94c9296c93ec5ad0f63a9
tile instances 7,4 2079 f7b0534b9a1662cf266ce41735aadd3ac86a52bf329124fa77a7d872bf6f9c1a
tile instances 7,5 4842 22a5d0979ef56fecb114460da33e43663f4168bd929b9571301864fba971cc26
tile instances 7,6 1322 c6e3fbea8861728aedf3f9454fc8ab53620c9c7da1fc9b999e13a6f1c7afa2d1
tile instances 7,7 1834 cc9e7bf1de034e79971adfce36e477daed4be43ff4c66b1842d66c0547db0183
tile instances 7,8 259 af13290be5f1f0fd808bededf16f65c8a50f1a4c98708c85d7338a33126d8732
tile instances 8,0 690 7857965b729f916a10a99ba42166b3966a1c5838977f09390ab8f603dd2d8918
tile instances 8,2 1957 7b7c5fbcea2bd25fb01172825fa38753e65ffd3d1b1f41dfdeba39dd52fcdc1f
tile instances 8,4 570 d515d0b2c5c673f934ce94a1d2a4e94c07fac40404a3d0558b7ca33809342476
tile instances 8,5 4170 c89c1ebb3552890d2d219db8f7605085c39cf327b03043be0ad855659ed288b9
tile instances 8,7 436 68dfaac7ca47cd7e36f345c927ab99d4cff6f0e4dfc155d270811b75f50785eb
tile instances 8,8 233 29fc62f5ab7293a804cb30cc15920bf5af622004ec64b6baad1fcd79bd6c6ae8
tile instances 9,0 595 3f17fabb92270673296ca575ae14bcf02afc44a4f5c7f367d593267e3c04ef6f
tile instances 9,2 2297 ee822ce87bbbc2abaa2947e02530e0b3addf59d4adb2a49de2cc1ea5da3a8ac0
tile instances 9,4 533 24fd80efd9c3eadf92d1b097a77233cd300918dcf756ede55d5e1b68cd06d17d
tile instances 9,5 4286 4b88db8f49797ba8252f67b4f9c59295ee940155a4777fd912ee1491874b1f09
tile instances 9,7 390 29240ba39f7fa1e85b724b91826d6030105ee85c029f233a125a086a055edb52
tile instances 9,8 244 e4061600a6bca50d4e6cb8902dc2470b15f74b56fa55d80c88233bf0db9b38b9
tile instances 10,0 708 6528e54c529b3fe85c94afb3bf5dfb61dc807596dac087d8dd3a1474ad0cabb9
tile instances 10,2 2273 cdaf00b80175e1994d1cb571dd9a0c7a8a63fc30852d25a15aa2752c67db330b
tile instances 10,4 641 c5e9ab62873f9ad604ffd7dd3cc6913f89ea0223300a877e607ec7b4f6964ea5
tile instances 10,5 4246 1c60be226422d6e3a25a220e41d6288a74b0719cabf38c929ed7e274dfe18f1d
tile instances 10,7 394 a7d8ff6f5f453b12d2407a4a66a800c5943a82d15ea729180ab358f82db8a4fc
tile instances 10,8 232 8e2c44028ce86c12cc326a5cd03702f7fe89c9f6b0c4a81eba92d338254d979d
tile instances 11,0 784 1ba7057209b4f49d627a78b3b81fc7da6596545afc435021b37f8b671151c04f
tile instances 11,1 640 c69688300ba0f951857e86928855f153c98c62374e1effe37bcaafb77249896f
tile instances 11,2 953 93416571dfbe64156b8d7008a65d5585c5530de47c0d96b9cc487c1cffb2072f
tile instances 11,3 570 2294e1c1c7e9199b7cb0d0e255303bba8cea7716e4edef66c5817fe8f3d1fe7c
tile instances 11,4 710 e45627048d766216d5747a0b80e18e38a09b42d0197bd501e63abb91d8d5dd06
tile instances 11,5 1435 b2d6b5dceee4d309cd331aa9ea9fcafe5d770b48cad0bdb17f320ee983d22e17
tile instances 11,6 611 eaa5a60ebbd901afe69cd9cca1d9fc5fee54ae330ff399681ff06622945c6df0
tile instances 11,7 618 4b0731c1de6e55b62b5a585218e68e9c84b9942065e3cb13f63443115262fe90
tile instances 11,8 55 013af0058f8502f6006166708ca91ce8ebab9ae43666def152315694c171fe4b
section met5 735 06e728b18f7b284b6a1d89b78447de143b10885f83a8bcbe51cba427570da5fe
tile met5 -1,0 4 de34218ab2ec7bcba08bd772863d59053da0668ab12f6944ea8bd8372b614d1d
tile met5 -1,1 4 939577a65fe1151004b8f47d4563879ab219ae276525a002a0c41de7941e73c5
tile met5 -1,2 4 9e6f4f1778d1d8bf2ba4ec85d7cd9dc06cb9964badf60ce3c8de59608aba85f4
tile met5 -1,3 4 c072570d64731ca603dc8b4c5ee2a0eeb922e5231d8174e4c7ef2e22945cc7d5
tile met5 -1,4 4 7d719dcf9487b841cff2fb569e9b694fa27bfff06f7dcb5b2410297ce10b2000
tile met5 -1,5 4 43dd7d3b26253bee62f9f9f1b1c1067baed1a2f0ffbdc84a43d2dab3955274a9
tile met5 -1,6 4 ab69078f86a120badb7dd7f69505dcfb6a9ea99ab89046d2de97a9a42d301732
tile met5 -1,7 4 8cc13491dbae7f5fa48cbd9582e7f51b088b7a2240a8d40012ea295d07554a82
tile met5 0,0 17 32d30fbd410b60fcf3efc867eab40f47a34f6b3c1fcf6b8316c3c6e254391a82
tile met5 0,1 10 0adbed2d749de160cd584ccd0db5c3bc2571d3bce14cd4994d1471320616a0dd
tile met5 0,2 15 04a65072f0ed7de760e2a3e5cfff51dc5e3d34126db0fcd004e441f0ce256302
tile met5 0,3 10 19c4a0b21a6fb47b0e1131900532e77eeb7a1f3f7bbdf0cc7c368d0b8122fdf9
tile met5 0,4 9 1f40c8590c556ba2a261c3f0ff66f5c8c27c45db65f2d58485c8bc8d073bcc8a
tile met5 0,5 17 c6702070af1197a025fca20925b4bc8549b7724fcc2f19daf284405d8ff91eaf
tile met5 0,6 10 41585beeef1aa479379403aaa1f337941c6953d465f7bbae2591cbbe2b95dfc8
tile met5 0,7 16 ccc70f20894bddbbf118e66c3c4667bc19a7d225ecfff8a78c57a0e3142c0dff
tile met5 0,8 5 bef518d46b7d0f91b8b14a65cb0d3e086e7536d79b7edf126b009070933d5f25
tile met5 1,0 8 4c053c56479da3c7803ea89b5ad325069a191793be8ad802d7154e22a1769521
tile met5 1,2 8 a2be03e228a057e9623a92142fb74c1412f9ba83785783c33cde206b5777066c
tile met5 1,5 12 09b1088af7409a4ee0c8f89cf82349039081937ada01fbbfada7b777c7f45d52
tile met5 1,7 4 c885e154cd49a593da38c154f847da6f8263c3300e469aece40971dd7296ed62
tile met5 1,8 4 3d898efd6d32a013214815a3232db55f1cdc1e5792e9afb242c909fc12ed0387
tile met5 2,0 8 c013a73086aec26adc1d0343d717fa8680e564a93f1a42523c5032ae2796e2b0
tile met5 2,2 8 8fb16c6065bc47f2592ab8d75925c2a47cbc0d975e4707ceceb866349de8b78e
tile met5 2,5 12 5e558c68e1cae0ba1d8f07421517580e2bc033576ea60b4ab72abfc44826133e
tile met5 2,7 4 4a81283f2ada0c13237fc52a4f482b6e3154b0eeea8697f9ae9444f41f347ffe
tile met5 2,8 4 eb062389cd07d1ebadc43f3745b4e000ba063644138c085e5926010d8d0c6969
tile met5 3,0 17 af8958eb084855ef39d8c03cafcf0499ba4c41ceae758f32b9db631da118e455
tile met5 3,1 12 96b265b1e440110796079b4aea9c8f68dc28aeb9113133dc49e6a02391f24f97
tile met5 3,2 14 4e26a0122f87d39e7dc53f0fc05766aac186681538e926c2cf2f658e913a2cef
tile met5 3,3 12 c69dd869871145d766bbd4848811fc3084533862c099a8cdcef7dceabb452c60
tile met5 3,4 10 80c43a6bbafa948fae93daf8e17c7feb7e017ff0b0793392a1e3944a3ac1e627
tile met5 3,5 15 a08dcb26a1ffe199c08c3dd15e1f6e7009fe36fdf6cf45eaf71a9af1b423d309
tile met5 3,6 12 c56619828f99219fc511b021292e3e4d848d47a3b60b37857262bf607a028475
tile met5 3,7 16 5204f8ca92c947e4c35dcffdcaafff91e4f1a0b9962e1fa7c831e597782da359
tile met5 3,8 4 f316b29c09cec2f1202833cf767e62a34cbc8ae1f5d371bda6a9823cfd948b58
tile met5 4,0 8 0a521974990778fee39e731ad3fc52bc1a3b4eff318736cb7a8ca0127f2d107a
tile met5 4,2 8 ba9dc780a896f71b104c9b454712af77252e47bbb173a6abc67fa8e863085ce0
tile met5 4,5 12 774aa48fac4d068b3407e6122c2def57154588f31b53bd3522f4b4e9e19b0260
tile met5 4,7 4 60b0272689b3f5fa35248cbad4ba4d837f64bc3711d7a33dedb9a5085ff10c7f
tile met5 4,8 4 e0c0d20bc8357344c05948491b4eb24a5f49ee405ec609e6f493e2fbdcd8745f
tile met5 5,0 8 6d9c9a2ceea8282faec3199625461899d73a77dd05af6141531d6c6cb1c8cc2b
tile met5 5,2 8 df9ed6cb01842a255b53d93d2a33bba30d98ab578594280ea720b50d2638c0e8
tile met5 5,5 12 064512675c501a6f38f753f16a4e25b1abb264020815018b242a6f781b7b2f7e
tile met5 5,7 4 1b60e5822c11621a8fc5e7fe768b601b2152a741b091f9605b2fe85a18c5200d
tile met5 5,8 4 85ab7d44cd7e23bc7ca6ebddeb81587a81f2cebff8bb5a13d1de3dba8eda1f39
tile met5 6,0 8 0c5a2da28350bdb8fb81d6278c0da257d26d82c408f496a446bd998a01441404
tile met5 6,2 8 1c4cf8bb1ad12a5f4e3b12d9d819c1d8655a0aecd4a3f83dd49355c9115e868d
tile met5 6,5 12 0a721b31d38b26654405ba16f5d62e7efc2ad0704a75eae3112cdd73900dfc4f
tile met5 6,7 4 2448ecdda303adef8589327c8e1af55cbb11bfe478b4fbaba806451042fc9f28
tile met5 6,8 4 d70b9225e2587205f48661509e8410d77ef3bd0d04e7fb38c251b1fb9f20bdb4
tile met5 7,0 17 7b3795600baf0dad310f82911f3503362011225d64e6cd9a22a5376958b99721
tile met5 7,1 12 761682a1bbd8fd8a89b8c9e45118a0416fce63650f28ac61d0ba7550e1ad8596
tile met5 7,2 14 53deecfe3f234703b8904a3e87932b5f412321f02be7b90c0dbf7049f19f2057
tile met5 7,3 12 9f3359f182af257b7ef1ec9ba1e93604357b2323085f83731a494a215bc32ecf
tile met5 7,4 10 b4812913275d01cf70d6760346d42d37409ba70f7d1d326847119f64c020eee6
tile met5 7,5 15 d0bc2de0490780c68c0b26e2a00e5bf26e73f9cec1412bcea4d94b049b44afd7
tile met5 7,6 12 6aa1adb388e19c9f9e5e140414e90ae93000d4b51b8c27cd7383e3b710ef8229
tile met5 7,7 16 db6265397307748e39e186311bcdfdfd16883be6cde4c72c26a075fc44eda528
tile met5 7,8 4 8cb609d26eb7ca44b0e2e1507d8aad9c99587d79fb5dbad954b62673f59fc1ec
tile met5 8,0 8 b63181bde9dfd72534a30dca3a9e15733240b4674230b3b1b5ea906fe8799136
tile met5 8,2 8 647ec2f6f6e3224514a1612a542d7ff944dc1ac101d4aeca9276b1bed7642747
tile met5 8,5 12 6da501a062fd0272aafe9748c1327fa801b9003bd178783bf5130f5ca42319b7
tile met5 8,7 4 e2cc19b6a90e9b7586cff135253620ea17a01c686887d8d82c0bca99ee63fb30
tile met5 8,8 4 0b88d0895ba58edb8fcdf2edf24341863d29423a8d328fe9c1d20883e460f0ad
tile met5 9,0 8 b4bbca43c680377802a40fe051da252538406be17d6b3421097e7e045a89c760
tile met5 9,2 8 c0549f7fbdf7d91523da933593e51e33b527e686cad75c1323cbbd048632ae20
tile met5 9,5 12 1da79ffde6336edd8df1dd842b2752dabb4299ba160a733bfb81dc2682e73be4
tile met5 9,7 4 2105e8ea5cfb5a99f615856af6070fd26e35986130579c9aa6f8ccede779a99a
tile met5 9,8 4 e06f3b17b163e4599439d968f71d4d431d092aadca1a40ba0970b45ef1c8290a
tile met5 10,0 8 65f3eda2327d002e67ab3f55e2146bd4b313465d7b95f44ac8b191ea4647fff6
tile met5 10,2 8 f4fa51b6efacd837dc4f41b6c4ec796fa50cd04b3b4832c700ab4392cc8b97de
tile met5 10,5 12 93bd3384842c42ca37e6f497478ae3766b760f7c9b54f5cd057ff7615928386f
tile met5 10,7 4 8885cead3ae201e45aced0b1f6e2d419956d99d09e715bc9274db5b825a83a97
tile met5 10,8 4 1fd0dbce96e8e70af20e76b731c688562eb4accc82109bbbb45c54feb2433ac5
tile met5 11,0 11 94d1d2c7bf0189753d3a31552f68f426ea2f1058d2f8266dc5241c2b5464611f
tile met5 11,1 10 a365913ab3c0989dabe47e51c415bfbc64316220f7c9411b4127b90f432c036f
tile met5 11,2 9 a86c0c00b9897a05deace8523d48049422397e3eacbefe7569fabf084f39cc3b
tile met5 11,3 10 48a12478543cb5f1458f42bda5a0b1817d07bd8573f79062a44655ec18b7c148
tile met5 11,4 9 5090276482c476455319b3618a8ab30b2d7b8bcc4f727652cd6956c16a6d8f3e
tile met5 11,5 9 976c160f2ea44d2bdf8524ca4bbc85863fc20293ac9f63e675c279676ed49398
tile met5 11,6 10 c605e34131655d42efe6067ca8e7627a76327fdaac1535f0d16b2c41ccf485be
tile met5 11,7 12 a19ab33b2688adda609cff7c57b040e4d569a7d7aa2578a56fffc9ec35c9c2fb
tile met5 11,8 2 47913c97187440f5d15caaf49201749383f5b7e881f4a02a346ca5aff33205e3
section via4 1393 7f267f5bf6e7dc4fee69f55552274b1259d9086dae3248d9f1a830cea680b676
tile via4 0,0 32 c5474044229e5fc5ab51616a78ac98bf9728aacc2c12ec783e85165abeed80d7
tile via4 0,1 20 bebced86d1045867356634091079c4ba54b8efd325736e721a252f83695a41cd
tile via4 0,2 30 1c6d6b21b1bf0a3b9e8bad53dab9860c2869793fa2b933bd86b5dcae19243efe
tile via4 0,3 20 525e34d0e528aa8c460274948b3fd440d8ddf14fafaff882458f826782fb3c50
tile via4 0,4 18 30a215c26373da81de7c181be10dfb544890aa9622f991d5372596f062eae8f3
tile via4 0,5 34 24d0919a10980561240a6c97045fcf7126fa892f49f590173260a5af38682272
tile via4 0,6 20 dd33fb3823466cff3c7815a7e236532a0c55fc2f9e3a9016df4490827d73badb
tile via4 0,7 29 111cf09f55bb1bf3b1736acb17eaeb630ffe6ff1073d4d50965e87c0799658d6
tile via4 0,8 8 e68c4acf475f2eccbd65961967489f2ee5e2f36de8380dbc127b860ef0ac51a3
tile via4 1,0 16 573ccfa7e0305d924a4788422a1d21f52b4c10477643514c53b81a768b29caea
tile via4 1,2 16 c53363264f04e827cc882272615f70772698cb5988362a43130e26d65bd0655c
tile via4 1,5 24 37c453b10872f02485145537817eb110320fe19feff2cedfb7289573b942dfe8
tile via4 1,7 8 bebd94818fac13362fb78d332ad0dff8c8c836abba639bdec784c41413b904ba
tile via4 1,8 8 4a146a49b45b80b76924140c84e3463314194f4222b4d3830a1bd562dbc1d4a4
tile via4 2,0 16 099c82902114030ecfbffd4c77223eadf270aadd1c110d1d9c42e46344fa5dd3
tile via4 2,2 16 8fa62ecc00e57c6e51702e079bf6548b8f13768133f53b21078fdc870ebbece4
tile via4 2,5 24 1bf73d856830146f6983dc81590d09eb4ed790e2bd26d3fa47789d23114b6dc9
tile via4 2,7 8 131de32fdfb9765de3fa5b11b599295b3cc7f546af83dca47e1bbe492bdd603d
tile via4 2,8 8 0e77c31697783ba125d56432bd8a47970f12bc38dc825fee7cff03306c4f68ba
tile via4 3,0 34 137a3e018105156a13aaf64f82c3e92286b0451e80c3e814fbc80a43879ee4b3
tile via4 3,1 24 4b8a40933c711d0374732e6538f55d5853a69c389bacb4e1b13a28c0d3e95f32
tile via4 3,2 28 3d9a18c94401ad39db7d1ebc873b25098b207109f2a80203a61fc3994fec9258
tile via4 3,3 24 debfaf133fbd03c7a6cf13466c06c3a4d90896a4517e078901a8f70c6a7be759
tile via4 3,4 20 df1e3e588762c8f0f3fa977ed3e54c6a8aaa9c17092b25c9ecb6559f80f8a495
tile via4 3,5 30 3e925f0d23c4b6573f0bf6c5cb11226b2b994a51c458b4becb0cf05522ec9ce2
tile via4 3,6 24 0e2d7b25629333f0a632cb242345ad2db8f60ae1bf148f4ea6522b521e23c56f
tile via4 3,7 30 958e71a7dd579040544eb4bbd7209f5d1997136a675524243958522f49ed21aa
tile via4 3,8 8 296e8ff68697061787b45440ffed51832bd3d74cbec75dd1893fbf1f9c573edb
tile via4 4,0 16 7cbdbd8f1220eb94074b9c776d1d4059477aeb2c6b6b806a58c1a67a11d1e7ec
tile via4 4,2 16 2612ed9a619a4b19ad17aca200f03bd562dfba133b142d85b2d4d2a862d1714f
tile via4 4,5 24 1a2f795bc3ad524357f34d4e393df36a17319f198ab26dc36cc109697cabde02
tile via4 4,7 8 bd911b69b5055a659552a4e8c86f7fbbc19a0c277f7ad1e524bdb53aaeb649a6
tile via4 4,8 8 8f2faa27af2e9323f72ec1120108c9b22a51bea44015011993d91e1823337f55
tile via4 5,0 16 7f4f8a78d5085d8db58c823f8444f81211a797d9b1fe4c72679fa1fd5482b778
tile via4 5,2 16 7d89bdde76213dec0f6fe3a742079d9941238dec946e2d53cc63ed6d487f2adc
tile via4 5,5 24 f18e02c0c96d0ff084c0ba45d89c753f5c30a3eae23758fcd8edfade9ab9264b
tile via4 5,7 8 f5337e58ad3e50482bf82c60098a89571553d90d9f3fe1b1d41c17a5a33f21c2
tile via4 5,8 8 a371ec25449eea7ce97e708fe95268a5aa4ed73636276ee73c2b3052d85fb8ab
tile via4 6,0 16 eb2b6e8266451b44bca278d65d181a435159cc01c9f3b4b373035af00b39d0d0
tile via4 6,2 16 ba1898d79d79daf21345ba42201c2567fd6df55d92b14cd01335f204671166db
tile via4 6,5 24 79219820505bb44a76d4f44602fed1d2ac14b82fa5a8f8bc312acaaa4f2c1b2d
tile via4 6,7 8 8a9bca2826e3c8e875e16bc9c96f153c6a72c3d83c43e5e26dd14c6541e48eda
tile via4 6,8 8 c0bbb18c9cd4f8e416d7cab4457382736b460a0b831a7b0717dbaff0c41f5c26
tile via4 7,0 34 31f1917d670f52ac11893b52361f828a12ece38d02494493ab7a75c0be158ecc
tile via4 7,1 24 e7192cd75de8cec430f32d28f6da95471996ba68018309c3c368486a19217339
tile via4 7,2 28 46fb398d68598be3eb983c2ae6e2bfa8192cb5903dd977c77efc7825693df423
tile via4 7,3 24 ce34e01f4a11797c41f120f148686aa3737ce88ad7b7dea6dbb7a63d9bf99e6c
tile via4 7,4 20 02c22ef905bacb32bac5c970454caa80fb57b6600cdffe86b4d51e975f8a5aea
tile via4 7,5 30 c8aaa8732a9ed7b7aecc6395b8dd63292cdf616dac152b270e0a0d006bba88ad
tile via4 7,6 24 7fcb6b65ed08148e2ecc3c1a1199881df0d787b5467f2a574b6021398df8c956
tile via4 7,7 30 838c6863ebe66fd3d86e454eb6da1e708417bb7853f8d5ff98fc3e80d4cb2191
tile via4 7,8 8 d6d804ab18a77898b6df47645c7d8d8f7c9fc8a1f9c3cf99a46fc183498a347b
tile via4 8,0 16 c6cc24bdacbd6b90695b0c0bd7e56f7116f93d1eb704f9dd066194bdb98f14f6
tile via4 8,2 16 2e88db855cc9445954d89bb4d2925cddf7ded61ff09328cd8d43794058db3eb8
tile via4 8,5 24 674bbe1b98b19a014a246c2de436c4738a4f9b2bd0873c46f3c593cce97cfe4c
tile via4 8,7 8 0057ab87670a7e4a01fec8a24f92d3f7ec807990777aca369cf7c89e70456b74
tile via4 8,8 8 920f0c9168e43c575be254e133d1344f3538e490d244f8b7f933b38d27300bd4
tile via4 9,0 16 99e7f3b45c3652d007c8c341d6f9b0788b2804c9aaf92c4251d744b3caa0829c
tile via4 9,2 16 36c4e98d9b82cbfe37be9b85e0d1755e04e938ec4acbca8e19ff60b348d7f97f
tile via4 9,5 24 860ef76413ee0c6a6c93aa592286e98751368a0f887181daac2bb4ad32cebbdc
tile via4 9,7 8 ec922f2fff97a2917e8508b0827c183699e5fac0b94d1dd30d39e26a860d4e3a
tile via4 9,8 8 fddb2bc1e93fad35d44bd13c91cdc1d0a6ec8afd9584b7fa54b230b4e48b2edc
tile via4 10,0 16 6e8acc069663c61495aa99522492fcf1a10e8dffa8f0c9a16616dd9b59e9be6f
tile via4 10,2 16 f54c62a9d7f573dd4230360cdd2d706301667824c306b2da44a00d16073def5c
tile via4 10,5 24 02d536b882948c18405f49139d00590c00f0199edb13d768f389950f2f43ba00
tile via4 10,7 8 9286811bfbbca9cb419e5313400a08049ee26bd393e0d0afe781fc3746ca8776
tile via4 10,8 8 4a31a24812ed94059a5255785c3a98f58231d09e6e01bfd1c6f1636fe8a6b4d4
tile via4 11,0 22 5103f5830d7819e7350b67a9bce673c98af6ec6bf7c4787cc6c1a5c02c4a9b3b
tile via4 11,1 20 8371d25697a120dd83f5074ed08dfb12841b7a7b0210e70c0c0ea23c513b0bf5
tile via4 11,2 18 f0d6ec2b5947946b9ec5f6268094f74a52ed42e5bc5579464ce00945067c254b
tile via4 11,3 20 86d5de364c0a96dd9dc6cd63b6c5a517bb5ab5a33546411c17ffd49f2dd54b6e
tile via4 11,4 18 66d35d45cff7d7071bceb64f2adf709642b88a1e3b5c9901bbd2b5ae8eb7866c
tile via4 11,5 18 e93deaf1e83b9ad52daec6180233159166a96a0e1a7f27ddc8467bc3a197aeff
tile via4 11,6 20 0822eca5e931e2a44bc86f7d68cc56d4d89f1d1aff07c9d3bff0ea549d9c748b
tile via4 11,7 22 09fbbd15e358a311038fa470b61d53674800bd52a30a8afc97530a715a76df86
tile via4 11,8 4 ca3397685e14a62adce3b282332e8418743ac47d20acc784af4449ca4aa8ff31
section power_grid 165149 9a9361c3bb2d8186d346d58232098fa65e7312681c6801a52e3467985e6896cd
tile power_grid -1,0 4 de34218ab2ec7bcba08bd772863d59053da0668ab12f6944ea8bd8372b614d1d
tile power_grid -1,1 4 939577a65fe1151004b8f47d4563879ab219ae276525a002a0c41de7941e73c5
tile power_grid -1,2 4 9e6f4f1778d1d8bf2ba4ec85d7cd9dc06cb9964badf60ce3c8de59608aba85f4
tile power_grid -1,3 4 c072570d64731ca603dc8b4c5ee2a0eeb922e5231d8174e4c7ef2e22945cc7d5
tile power_grid -1,4 4 7d719dcf9487b841cff2fb569e9b694fa27bfff06f7dcb5b2410297ce10b2000
tile power_grid -1,5 4 43dd7d3b26253bee62f9f9f1b1c1067baed1a2f0ffbdc84a43d2dab3955274a9
tile power_grid -1,6 4 ab69078f86a120badb7dd7f69505dcfb6a9ea99ab89046d2de97a9a42d301732
tile power_grid -1,7 4 8cc13491dbae7f5fa48cbd9582e7f51b088b7a2240a8d40012ea295d07554a82
tile power_grid 0,-1 89 1c1457c35bcb1fb692407e6b150a04ec7607b78ff7496954dd9ceabe81bd81dc
tile power_grid 0,0 3063 6a3c6d52a7cab8e0a200e7a67e48df5876c6b537dbd2889d762f9da306725622
tile power_grid 0,1 2445 3df6f997cd766be729cd0404300a3d11d671c95bc0647b4af9208f37a230e439
tile power_grid 0,2 4550 912a415764dd9f5a5b8ee238db835d828339b620b02a944adef99a4e6abf459d
tile power_grid 0,3 2445 f44341a463c2c01720a245d2b4ab7688c3a84c35e450a9a36e28b47b9cd2a419
tile power_grid 0,4 2930 4820c0b96ce750bddcb6ba7ec584a2863ebe50d6fbde578296382c12cab1ac5c
tile power_grid 0,5 6589 65488dadfbad66ba487a6b8eed08695a0db77f010903e1d332d321c71bcfafdd
tile power_grid 0,6 2402 79b9d534d1ef2969df5ebae063371030f56238a8203634a199a55ffcb0afcc9a
tile power_grid 0,7 2829 cd8f67e256c0636b77240d2fca76b8fcbdba35fcd9a05d0a379079fe2799fa07
tile power_grid 0,8 399 94a66d9afec756e977c3e359084c54f6a1e2b20e00b8532c33336096eb3ea667
tile power_grid 1,-1 88 c49d56cc247b7d727bd9154231c5fcd532537d5766d06ac0aae93bf0b8a4accb
tile power_grid 1,0 792 a5aa12a7350e5c459f119e66ded076d6936e6ac3569040b0d171dffc2915ed6c
tile power_grid 1,2 2476 990f256494ea4e4a6b9d62d2fa9e333d539d90fef1388ba4cf368c56126d9d06
tile power_grid 1,4 596 7dff5e4432d4adf0e99ed5d63a914e1e06e4a241ce1e9df7b9ebe43f47e4f7a9
tile power_grid 1,5 4752 5f2564b0e0d11d3558a67ce75b3aea9da5d3938f7a8f0f3e15f6a9e0b8f46204
tile power_grid 1,7 444 75bf2ee3eca8491542888731ae5dc8f7cf384649dc119d570c0b851b9bbb8eb8
tile power_grid 1,8 352 940c4bbdc11f4c498e4ee6163bed66b08598f1c5d7a4cd97db3d4c95a3299e73
tile power_grid 2,-1 88 112a335866c4913bf3d17bd844ce3627a77423c65dfd05fc67f8847c6f4c30dc
tile power_grid 2,0 792 8237a75b540826a33529c02eb2f805d42064ef0f6841bb981b9443cdce3d9136
tile power_grid 2,2 2476 1af41b6fb18c20466c0f11593309eb324656b72ee8b1796685191eeba35b647c
tile power_grid 2,4 596 e6ccfab8086213a80bafd538b88e27d7704aacb571e96bc740645bc88f33a645
tile power_grid 2,5 4752 f1bde80d7db7beeff63fa4704e72e07ce43bc9b1edf9a2d4b080005ee11d8e3c
tile power_grid 2,7 444 5c5f90f1064d3ed63a6b6e364e73dbca8d509eda93854e0ec81332d8c4889308
tile power_grid 2,8 352 cc388a3282ed8964b869ebab5da009994d02ef597644611af1ff425b2f4b369b
tile power_grid 3,-1 88 805db4f8e29f0c2cb8273e2734be626abea89baa2ac84b491617c75e62fa475e
tile power_grid 3,0 2236 520bbb202e4a60e280b8bb36cfd69953aae01e5cac9a94cd39d8447ca5376177
tile power_grid 3,1 1676 93be1e0c6559c0cac728a8c1b5e0b7bc79cbf87338c0479e428d32efc7463352
tile power_grid 3,2 3466 86efa823a2865545abd6f82a4aa502d25d0720efcc94f79d5ea4fe5bdcbef1b4
tile power_grid 3,3 1676 21bb5d2ab8a5c627251aa52ab166ab474fd7156229d377e2362fa4d2d74c1c45
tile power_grid 3,4 2086 986d4df32e047c1906f473a6aa9b3a05f0ceb0fba3dc3796b6afc38cec7f50c6
tile power_grid 3,5 5160 0c6aad4eb5415241e7d22a542f5a9d0e24e2b42b705f9bd8d81c7b8a59291cb0
tile power_grid 3,6 1654 95d9d830524a5e85e67e74d3d91731f41da1bcd041edb8a3e961306870a81e7a
tile power_grid 3,7 2006 64c0888eab98359225289918ec7c603554d75b54948e36cdf230de75312620e1
tile power_grid 3,8 352 ea4bb5b83d57458f65ae60be22d1bd36fed0df151f013177e5c2d9869c366d6b
tile power_grid 4,-1 88 1bf6a126c9ade670c8dfdebd6e213249f074624fff392b347266fcf97f284610
tile power_grid 4,0 792 45a2a3340dab9309dc40bcb6c4400a7107f99572ca5b2d8e1e9d5f1b7ec2903e
tile power_grid 4,2 2476 44ed256057c3918eb63c39bc7e440083c39842b045ffd7f9f4339060a74e2ab3
tile power_grid 4,4 596 1a8b0391f5b82da3a525042f265e6fb27f5e03f1c5f8fde4aac8181841fd5c0f
tile power_grid 4,5 4752 78cfaa5f64342f5cf54fc0c5a723e8b3fddfb3b3cbb787e5bd7a59ce82c6159f
tile power_grid 4,7 444 1e6e0eca086c1d908e5c20f5355020eb7eaeb05266550e02e99892853167e661
tile power_grid 4,8 352 5dd0a7ff4ad5bb2c4c424f233c48bacb917753fc0a49fafe894c7e46622dac1e
tile power_grid 5,-1 88 4814a8a84c5280633582bf1fc39c9edb6e9f13fb9179e5025b9ee5ec2e57f7d5
tile power_grid 5,0 792 bb4290ab83bc13b8b3d99dd1e819d06f42619a2ba4456fbacf0b80ed368176f2
tile power_grid 5,2 2476 d14280d71b18d1dc107333bef05035d45b1960972ff515b44fad15287d4129bc
tile power_grid 5,4 596 44131d6ce983c052caeec0995de2c2f19af31fe17d4fc2c583a154376222677f
tile power_grid 5,5 4752 9fec126e4b625b8ca3a90528ff51c250dedc162954e977db786d370b3bc26233
tile power_grid 5,7 444 da59ba53aaaadcd5ff13743724fca1b7dddffdecb23a2aa1153d8fd0b5e73226
tile power_grid 5,8 352 6cd131fc743c6c5a6bb4ef6657ef2c3eb97673005fc45dc7d34713b5902b622f
tile power_grid 6,-1 88 d0c4161259509ec59231b76cc2ffb4649a9d260aba401e39d6b3d59d6dd398d3
tile power_grid 6,0 792 5ec4d88ef793d1d64484fd2dd3d0c06c8ee5d7c3b194d5ded1385d039969e264
tile power_grid 6,2 2476 b513dbd431c0d435c8c23a284c68ac0486ea035aa0d6bf2ecf94abcd19d3608d
tile power_grid 6,4 596 c91d915aa638efe858052f5e93dc35571787c0656d83b62fb826792af84d9485
tile power_grid 6,5 4752 cc21923637dcdb26a10054864f850ff14488ee4c06407eb3445e72563995838f
tile power_grid 6,7 444 d66d7c4b2a0ed0d83bf6c405618de241103edcbd40b312271f925fb2dbdeb56d
tile power_grid 6,8 352 692c7dffefa8fd6808bab6e28dce7b19aeda35dfe7da0fc3fbc114b6d2b135bd
tile power_grid 7,-1 88 0c42f08cf0f5254742711a48130e1f5eb8d90ffee422d614e35b72810cdd7114
tile power_grid 7,0 2236 b4df3885ae4f916fa07bb62fdec2c8e0149c81198ad1206b6d6676b111818599
tile power_grid 7,1 1676 ebc496049bf654816baff226a5312ca6f68a60a2f1d8c4a070503a7a4eaca646
tile power_grid 7,2 3466 2f5f99551eeccd02f14e91a48f3a11c760cb880b3175f941585be405946d7962
tile power_grid 7,3 1676 70437c285f2c24c314ada7bffec3382ae9a62cd44b6a20968e6c73a77c05e2ef
tile power_grid 7,4 2086 0e59f06d98f2ce0ad0eac5821829624fbb4c4f647b452cb51eb89c064ce09ae4
tile power_grid 7,5 5160 c5c54418f098e0a8bebbac68b783fb216666134d41eea33512b5510487b8c0a4
tile power_grid 7,6 1654 867f8b844fed33ebc5fb96a3f0774da7719faef60ad67c4d5ad5741d24de1f27
tile power_grid 7,7 2006 2a1569bd015b0a83d596a43792fcea8d4f15e4292eab36e6285f0ba3101e8f64
tile power_grid 7,8 352 905851cdbbc8f1cd1b5660094c78d293ef9f93c522846d44c965aa4449ddd681
tile power_grid 8,-1 88 bf4d2e5f018f511f5c87e0832e8c12a51e64c4638b77e5c0968bac76069f374e
tile power_grid 8,0 792 b3a9be7fbad70719f16d59fc107eeebef653241fa0e25174ba614ab5f10fa83f
tile power_grid 8,2 2476 b02536898f4ab87e69cb5f486bb3d3035e7ced9eeb348014cf4265282981e73d
tile power_grid 8,4 596 4565489cfab355068951eb927bbdc9989140897bca7135f0ccd49c4eec30f5ff
tile power_grid 8,5 4752 0ba0c6cb00a22eb601c97b6c297ee56120d305a60bf30b3031a32b0e609b1ce4
tile power_grid 8,7 444 10de7bce3f7e309477bfd0926b80ff17d59cabf958fe5a824512907e549ddcf3
tile power_grid 8,8 352 3671c3a65b87bebe602d23c4e0bf599bd5d7828e64ecbba27cffcec27c9f39a7
tile power_grid 9,-1 88 58cb2deffca62073492840c272c2e01ad6c53c4b18f30b3f8e0d0e49d05813ad
tile power_grid 9,0 792 a334f2bbcafd02012b3aa7bf117494f879cfb6919ee1fde7128d35ff30492734
tile power_grid 9,2 2476 bd0ee0b671cfc45993dd043d59ee14e12c9c6afbbda64afc7e9054e03d55cb66
tile power_grid 9,4 596 4bb24c463414137dc020a497669eb736101609db3f6c7f31a945a7588db3f137
tile power_grid 9,5 4752 27476189d597330fe054b1295b7d58449f3d683c0527157445e00e5c127059d4
tile power_grid 9,7 444 7c8c98c479fdb7249042794a0bc490e2425250c874b98f464a4b86374e1cc075
tile power_grid 9,8 352 3ff61d03ec2b39f3d7629068d815bdbb72cf9de354dbf7a37652356c3efccf1e
tile power_grid 10,-1 88 0b9dc50b5508f0d6c1f56da91f2c0de3de1ed377a4e38fe3be33fd03d3101eb1
tile power_grid 10,0 792 cbdb7257940c7da87e09b74ad6e1979fec6a8a0f30c6e96513d30ea1f9ed3b4f
tile power_grid 10,2 2476 a38ff5d41478da902eb35c62c7db1ead7319680113e5287f893ced495477f459
tile power_grid 10,4 596 afa86829e728884042f4480f175d0465af6f46c6cd8aeca1196d016a5db594d1
tile power_grid 10,5 4752 aeed1ec8fc18a27fdf776df8f582b469e4eb01d8a4709e4551d0a02301a94fc2
tile power_grid 10,7 444 c4a1fe57da01d869c8a15a568277476eecb0bf647d033b7404ad3e9baa4b7e38
tile power_grid 10,8 352 e62cc52848c8e6447411b84683b2090620b3a19f9517abad534802dc65ecd932
tile power_grid 11,-1 44 d3273f96a79f391f72e217e80a76387f1d71f89612cfadb0ce7939b56239f905
tile power_grid 11,0 2441 cab3b1d70084cec2ec1b5d1fbaa2374c7601bee711ff2e7866dcfee9e92c7738
tile power_grid 11,1 2445 5869ed89f947ace346ee944a7a7d511da4b43320f385ac1f2601e871bb6e998b
tile power_grid 11,2 2706 c407f2a128495ad6dcf5dec26c4c751b657b305b359b9373faf603cd08d5e07c
tile power_grid 11,3 2445 aeea4a413b897879aba40adc3528527249f9a5fc5f4753656f5e20f9259970c3
tile power_grid 11,4 2476 b59a899c5db7fa80f5af0d6ee1b87e27dae02b51a77c2344c5e47d12365a911c
tile power_grid 11,5 2973 129981d13041f60ca3496d5b207d0b72ff3b4a2d48433e03e0e08a90b716e72f
tile power_grid 11,6 2423 a897797a8cf3da9192adc45a9af9329817fdd9bbb5f74f8856f5de788a88d7b9
tile power_grid 11,7 2489 db3a971c2c708e402cf82e9894be2a430995e27d0072b455f85c771bc63afca9
tile power_grid 11,8 134 00330400e6159d5bb59af328ad5f7ab1b5e01add57b1126fe7db240a4b546b63
section met5_pins 99 e4a938001aa86c470fc32b804a50bda2be342f1d029efd5210431c55b25deaca
tile met5_pins -1,0 8 012c039ab905197fbfa3f0a978f9415e81cfd4f78f21ed77146ecc1f94595b93
tile met5_pins -1,1 8 b5b66786ff916a94ab9c8ae415736ba25d6279c324bc86d97c840734a94ccbfe
tile met5_pins -1,2 8 1fcff9c1433e2caec5b1309b4c7b59c88450298564290b00e27e1f98a21f59df
tile met5_pins -1,3 8 d2ab6ff58ddf95820a15d8791d879bbeb2e39708f8e104f07485b94557bc7b14
tile met5_pins -1,4 8 b85442eb12474cefe872cf5c6868bc85a361c37b0ce10682a68e46acc28231b3
tile met5_pins -1,5 8 145e96c4f4ff875403be85e12316ba9014472f1378f952aee3cfb4a4456ee07b
tile met5_pins -1,6 8 084fd2be87e08ff5c0c9a758b7bea549605b15a08d22279d7c2ac15a11cd7a8d
tile met5_pins -1,7 8 8da42a052890418ccc8efb2041aa9a2fa674d68b4802a69fb7a27273d09516b8
tile met5_pins 0,0 1 d0a8e9326bbd09d74c1b337d3da0323363c690723115e8dcbb6f1f64eb8065c7
tile met5_pins 0,7 1 6cd35b64c2907bad34be8f29cff89c83d838f4ae0b0885f3ef6d47252d2e13df
tile met5_pins 0,8 1 2340e479a9158ac2cafee9df8025c2a3e0cef713b56694df96d392630b578bf0
tile met5_pins 11,0 4 71283f1eb8def28164f0319312cd22faad214df3346b648ad71e729ba5eb5470
tile met5_pins 11,1 4 7f2603bebe1a2e4164097ae1b85a451c9a774f9274affb61e1d2959d07b77434
tile met5_pins 11,2 4 38a2559fea8fe009545414f78d313c003a1a5a005d65a1531ad63a072a11b8cf
tile met5_pins 11,3 4 1a68bae675eb5379b8863b2c910a6b3cde31e866a58a6693dfa46f0492b88cd0
tile met5_pins 11,4 4 ec0227d5a5a841c264a6a915c5e45c4cea7e282370b381b4ac3446a06cd6f95f
tile met5_pins 11,5 4 d84ba1f9142e03a236f0d194db67e3b9c6d0a1def8c428cc905f14fb76763dfd
tile met5_pins 11,6 4 8ea25e6ffae86c7366e9bbcf30a783ac6c7e52148d1053c6374509279a7692b7
tile met5_pins 11,7 4 bacde78b692cc7fc03ae20fd55cf572c446bb4672b18eb8af419991ccb3f154c
end
