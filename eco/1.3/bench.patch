diff --git a/tb/mdet_tile_tb.sv b/tb/mdet_tile_tb.sv
index ad21586..e1b48c4 100644
--- a/tb/mdet_tile_tb.sv
+++ b/tb/mdet_tile_tb.sv
@@ -1414,8 +1414,9 @@ module mdet_tile_tb;
     finish_phase(0);
   endtask
 
-  // Blocks through programs that start fewer gains or row scales than the standard ones. A phase whose block
-  // could hold the sequencer begins with a core reset, so that a failure stays in its own phase.
+  // Blocks through programs that start fewer gains or row scales than the standard ones, and a block whose STORED
+  // jumps straight to a PIVOT. A phase whose block could hold the sequencer begins with a core reset, so that a
+  // failure stays in its own phase.
   task automatic test_program_words();
     start_tile();
     backpressure = 1;
diff --git a/tests/cases/program_words_cmem.hex b/tests/cases/program_words_cmem.hex
index 4bf4332..ba15d1a 100644
--- a/tests/cases/program_words_cmem.hex
+++ b/tests/cases/program_words_cmem.hex
@@ -106,18 +106,18 @@
 0000000000000005
 0000000000300006
 0000000000000000
+000000750000000a
+0000000000000101
+0000000000000002
+0000000000010002
+0000000000020002
+0000000000030002
+0000000000000203
+0000000000000007
+0000000000000006
 0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
-0000000000000000
+0000000000000002
+0000000000000006
 0000000000000000
 0000000000000000
 0000000000000000
diff --git a/tests/cases/program_words_h.hex b/tests/cases/program_words_h.hex
index 238ce36..e4ead00 100644
--- a/tests/cases/program_words_h.hex
+++ b/tests/cases/program_words_h.hex
@@ -63,3 +63,15 @@
 80009f7dc6a1ddf97002f3f3e90654d7
 80007f11d730dde69f171762b10764a8
 80019c89e333c7e31f701c6fb831400e
+8000fec6182273e84be8df10150cbfe0
+8000ae533ab0e63bd0ed17f0681fd055
+8000aab70252690ba2aecb1bed0d9167
+800125c7bf1e8d35edea209cee3e8ec2
+8000fe810f5cbf103d53f92fef01b20a
+80005a9cf28b601ebee1227f975dfe00
+800007112b7dbbbf0d2ffba082f54d17
+8001ff6ae69f66063090f0d02ccbad7a
+8000fe042d4f7805aeb3326ae9ee5269
+800089880630200e3cdaf320df05321d
+80008eef0521d2ffcc74f26f722a4f67
+800160e0e15c8f327d3e09920eec1fd0
diff --git a/tests/cases/program_words_llr.hex b/tests/cases/program_words_llr.hex
index 80288f2..5a4bf84 100644
--- a/tests/cases/program_words_llr.hex
+++ b/tests/cases/program_words_llr.hex
@@ -1791,3 +1791,355 @@
 8081ab81d7817f8116
 8081817f812e0b1234
 8111d9d27f7fe88181
+804cfff4f3da2981fe
+801de2088805f2f62b
+800a0b05fcdec8f9f9
+80814bf90ae20578dd
+800a051924f505daf6
+8006f6f7de4981050a
+806e080a04fb0bc3e8
+80e61971f6fbf9e71d
+8001ff0e12eff2fafb
+80aa3906f209d4e481
+80f6f7b448010bf2fc
+8008f2f9d5bf810506
+80ca66fb0918faf6c1
+801aebf69a0cfdfdeb
+80fc0a18fbf53dfbfd
+808122f605dd0a811a
+80fbf8c545f20ad605
+80f90b1dfc08380a07
+800b710c04030b2617
+80ec189cf6fcfa17e6
+8005060a09e6e4fdfb
+8090400801f90ebdef
+80e2f787b7fa09e6fa
+80f9fc1ee90896f806
+804d7f16f1f1be817f
+8042a9e981140e11e9
+800e0a171bbec7f1e7
+80e40ff2ecbe4c81ee
+80bced7f7ff6ea3852
+80ef1246edeb7ff013
+807fbbedeb4ab1137f
+801b12c6b5e710aa15
+80fced2db6df810a13
+807f810fea17af4281
+8010b84f81eaebafb0
+80e90eac1781be15ee
+80bb7f16f00f4552eb
+80bab7817f10f415c2
+80e916acf1817ff0ee
+80137f08161d0f3551
+80bdef7f7fee104aeb
+80f3de4097e881f114
+80a48118e40da35681
+80ef167f431cec0ab3
+800d0ce8e78181150f
+808117e71aa90b81a6
+80ba4e7fef0bf2e642
+80171af20b81a6f0ec
+807f7f0e1318edbf7f
+80b4e9818117f4f1c3
+80efe7b8a98181ed0e
+8081b317f10fbc5381
+801b50c7101114ec11
+800deae85181100aeb
+80b87f13e9eead7f7f
+80b1187fc1111314ee
+801af90c34591eeb0d
+8017f0ecfbb32f7f20
+8050f1f07ff1eb434f
+80140eef177fbeeb17
+800d12f6eec64a8113
+8031101fb0e7ed574b
+8009eb1db0ca81fa15
+808111eef149431317
+8040e9e87f15ecf04e
+80e7145611f34df30f
+80b37fee0749e1ec7f
+80a1ec817f140911e4
+80110dec187f3fe312
+80107f16f60fc6ae81
+8013484beceb0f4fea
+80ee0db718813f13ef
+80b0e9150cefe68181
+80baf17f7f15f11144
+80e6f0a6467feaf017
+8081810feb1751bbef
+80b51e7fc90a19e4f3
+80ed134c13ed4cee08
+80811a140e1218b3be
+80bea081811df4f73e
+801801f2db7f7ff2e3
+80175517f1f1bd7f7f
+80a2b97f7ff117440f
+80131613f04d81e4ef
+807faceb1b50f5117f
+801316b345e917ab0f
+80f31d4009e7601310
+807f0e16ec104eaf12
+80b4a87f7fe7e8a855
+800aeae4528110ede7
+803c57eb17510fefad
+800beda47f0b191b0d
+80f816cb107f521b13
+8081f3e50da4e7817f
+80af4d811311e7eb59
+81ece64e5aee0cebed
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+820000000000000000
+830000000000000000
+807f817f817e817f81
+8028817f7f817f7f7f
+808181817f3d81817f
+8081187f817f817f7f
+80817f817f7f7f8181
+807f7f817f7f06817f
+8081ab818181818181
+807f7f617f81818181
+8081817f817f813f7f
+807f90c17f81818181
+80fc7f7f5f7f81197f
+8081817f7f957f817f
+80817f81e58181817f
+80fc7f7f7f6e817f81
+807f818181cf7f8179
+8081818181737f8116
+80da8172811081ea81
+80babb7f7fc3bd7f7f
+809081817f2281057f
+808ae57fa3d5a27c7f
+80cdf78139f000b9da
+80a408811fcce28162
+80ddd59383c3e2819c
+802419fef383a48181
+8095f57fc4158f127f
+801aa80c7f81988181
+80b9207ffa1481137f
+80e4815e7fdd1e9408
+8081fb81cfbe81817f
+8097ce7f7ff7e939ab
+8019cbf381810681df
+80c78181819d1781f0
+807f4efa818af57f7f
+80257f81cb51be7f7f
+80a8a1818181028181
+80a1707f85c97f81f9
+807f9b9f812c6f7f7c
+8035ab817f817f8143
+80fd817f81fa817f81
+807f7fcd1f7f81f481
+8081697f7f8119817f
+80fa7481777f79fb72
+80777f8cad7f7f28f8
+806081817f817f81aa
+80467f810a95818181
+80784e8d7f817f7f14
+8081c87f810ed4817f
+803d1981817f69d17f
+8083df7f7f817f7f81
+80ebcd817f217f81b4
+8081818181814f817f
+807f7f553181e8817f
+80811a81817f7f2ddb
+807f7f7f8181218181
+807f1c7581edac8181
+80f8627f817f81b581
+8081517f8181e1817f
+80d45f817f81817f81
+80527f7f7f81288181
+8081b1817f8136817f
+80ed817f81812c8181
+808181817fce947f81
+807f734781d34a7f81
+817f7f12b2da817f81
+807fbb1a14fcf69a87
+800b4c45f90e13f00b
+80eef3bf397f1113e9
+80313f0cf1123d360f
+8047bbf67f0911150e
+800f0ff10f81c3ecec
+8076cf14ebf6b78781
+80f3c9817f1509f715
+80f112c40c814211f3
+8081f6fa0b2aede881
+80c70f7fc4e8ecb246
+8014190afb466af20f
+80ecf2ed0cbbee8181
+802e1816d5f6f0333e
+800d0cefed817ff806
+800cf0e6ecae457f0b
+8035bfed7feef2433a
+80ee064319f4d7f5ef
+808281110e0d1040c5
+8042f10c7f12f4f4cb
+8010f70e30c2ebee0f
+800c07f7eed1be8181
+80ef3c7f0feee9434c
+8011e9f2b381810ef1
+80f37feeeec041810b
+80360ef0c5f1f33cca
+800ceeefbf7f81f30f
+80d47f140e09f1bb7f
+80f6ef748108fb15d8
+8014f009c4bb7f130b
+808f8111eff43e85f4
+80451009c91409f7ec
+80e714b20981bcec0d
+80107f18f3fbc99a81
+803107ed49f40a36ed
+8006e8164dd6fbf616
+80be810c0411e7357f
+80ef0b8140130d0af0
+80f10d3c100d360c12
+80817f0cf611cfcc81
+80bfd9817f0b0deef1
+801ceb01b9ab81eefb
+80745f120af5ee7881
+8010f9376c131af6fd
+800810150dd4c30d15
+80b58112070b16412b
+80c41e811c170c05ef
+80f4f8ca2d7febf100
+80810ff018450e1655
+80eef67f7f19eaf353
+80ef12b9ec7f81131c
+808113e70fa8168145
+801cee39810beee54b
+8011e6155a480c0a14
+803d7f15e8f0aa7f7f
+8017a8437f0b131aee
+8017e9f1ad817f0fe7
+80107fea13aeed7f81
+804e0f1253ea1551ef
+80e11864f30781ec16
+80c07ff305c1df7f81
+8006ee65810ded19b4
+80fb06cfe07f7f2014
+807f7fe9eaac5181f0
+80adef81810d0fe7e9
+80f20e4218e841ea14
+807f811df108bca081
+804fea1181eb16b0f0
+8012e714a94981eb10
+80ec8111edebb58181
+800e5756f3ef1649f1
+80160e10e8518118e7
+80eeefed1ab2f27f7f
+80ef557f11ebea5355
+80efecb6507fec17ea
+808117e51a5d0e0da4
+80161a4cbc0ff0e749
+800eeb1a53bc12120e
+80527f0f12e7167fb4
+80f05a81f1150e13e6
+80e9f556c3ef7f17e7
+8046810ef619c5bb81
+80eb657ff70fec19b0
+80e609a51f813913e1
+80817fef1db50b7f9f
+8013baae81e31c9ff4
+80e919550f115a15f1
+80107feceeafb58181
+80abb5817fe9f057b9
+8018fcf02f81dceaee
+807f81ec13b0157f4e
+80f55b81f20709dfe1
+80e4eca04f81ec1de6
+80c7f51b210d065d95
+80d1e47f8109e31f61
+81efe6b75c7f0efd0c
diff --git a/tests/cases/program_words_par.hex b/tests/cases/program_words_par.hex
index a8a1e60..50a942c 100644
--- a/tests/cases/program_words_par.hex
+++ b/tests/cases/program_words_par.hex
@@ -3,7 +3,7 @@
 00000003
 00000000
 00201000
-00000007
+00000008
 00000000
 00000001
 00000000
@@ -21,8 +21,8 @@
 00000012
 00000010
 00000015
-00000000
-00000000
+00000013
+00000019
 00000000
 00000000
 00000000
@@ -54,7 +54,7 @@
 00451000
 00205800
 005f1000
-00000000
+00206b00
 00000000
 00000000
 00000000
@@ -62,7 +62,7 @@
 00000001
 00000001
 00000001
-00000000
+00000001
 00000000
 00000000
 00000000
diff --git a/tests/cases/program_words_y.hex b/tests/cases/program_words_y.hex
index 294e203..3a8ae23 100644
--- a/tests/cases/program_words_y.hex
+++ b/tests/cases/program_words_y.hex
@@ -671,3 +671,131 @@
 8000e0a5000f8100c001fa5f3cf9fe6a
 8000975519be3b1f31231fa11919b08e
 80017208174fc9fac09f0310320ad139
+800069c6363034edaeadfe6208ed7eb5
+8000cfd909ccc8f85fd9141f70e13f63
+80009192d3b3420bf0a6ef4fd12b105a
+8000127defe3ea031f33e39ff823501e
+80002a25f0df7e154e06e96f78f7e09a
+800031f2271132ec2fa3edc1f705002a
+80000271046fcceef01309eed8096f8c
+800084cef4ef5aefbf0601b0b1039fb3
+8000e769168e5ff04f650e6041dbcf52
+8000ca46facdecf0a1f80c2051017fcb
+800071e702de45119eb9e55f25e1f01a
+80001c6be3d1381dd1700c3f400ab023
+80007dfbc660c21531bb09ee74ffa0ce
+80001146ec60dcfd92a3063fb50e9126
+80005d23f511a510c30d1ddfa91b4fc8
+8000f72ff862531a8e5ce45f40f5cfb0
+8000d84dec60f9edf1140310db149027
+800066972320ef052ed20bdf7b003f11
+8000ff0dfa6f9ffbeda3fb30b3f08093
+800090300cd07900de49fd91110a00dd
+800071f20d2fa3ec40650930dff6508f
+80000ad31201fcf140030ca06012ef8c
+80004c86fcefc7eec1ba2b4fbb0cc010
+8000814d0c8f960ea1b70390f1036fb3
+80007dc1098fb30a81f2025fd203eeeb
+80001c041190bb1d71ed14f07415aebf
+80002341067010d901861192260a5009
+80001b1ff0018927b07e09aef8028f74
+80009844f8314d017f99ee82300b115a
+8000e7872c3fc503f0140c81a8f1bf3b
+80004563e88f68e1e0e7f690a1eef1a0
+8001aa9201f16d04c016f721510f1ee6
+800099c617104ce8b030122002114ef8
+80008aa6ddee97fe629c1caf6f083fc6
+8000d39fe7d09a0ed07c06d01e0d4f67
+80003fcd0f10e317ae96fa0f030ade16
+8000993412c26605adf5eaf04b0dae75
+80001dbb06dfa9fd90eae88051fd1f0a
+800053c108202bfa0d54e3b039028f82
+8000f5861c7f18ed9fc2fcb118efe098
+8000081c1b2f56ecef1d0ba1bbfcd0dd
+8000354f07a1431d308bfa5f82135fb8
+8000055df29d60029eac0a1fd5dd4030
+800026e6ee8f41ff62480610a905a07a
+800051afc9a035f84f18f00d7c052146
+80008dfdfd80baf6a07cef201def902e
+80006d2f057fa9eadfd8ed3fbbef31c3
+80009a17f6df9be100100fc08508c0cd
+8000cd0310de5df1f0591e7023f9f00b
+80008bb30cf082f30037f801af0df07b
+800097300b4ddcfc30ff2abf32f22fa6
+8000ed590eff8f0f1fad0e011601f06c
+800010dd06513921df79f0ae52fbff3c
+80008c76f51f530f7078109017f5f1a4
+8000bc6d2b7057eb9075f870f2fe2f83
+80009a091e9e93fdeee3133031fe2e69
+800024cc2f2f10f4fe50fe80d3e8a006
+8000e25c067e88e9b10e21b133079fd8
+8000ae2ffa4ff91b4020f02e91f65e56
+80003039ea016615eea2f25f9f09e08c
+8000b176fe015001e1e106a0d2104fdc
+80007a800e210dee2090e1f123fd708f
+8000efc40de1860fa0fdfcef4b06eee9
+80014a8c1b3d8bfc8fb82060bdddcfc5
+8000e4810e114ae21fc8d3f0b4f6cea1
+8000624d0290b40e1fc8d8dfd9042ef8
+8000c56d01e11ee9a0c50edeee14d04b
+80009321e58fa20a0fb50a8e8f0e40f5
+8000b655ef9f1722ff2f233fb1059144
+8000659cf91eb710d0c930015f03e213
+8000393cf4bf380f7fa018aea61290d7
+8000c6f50050c5f9314aeaded7069052
+80008a75144f52f9f03aff9032f8feed
+80001bf00d6ec71310ea12a0eaffe0c0
+80003fc2035fd4ff6f9a1850d919312a
+8000e25b00cfccf19eb00bd0e8fddfc2
+8000bc4a16eef41ad295fac19af63fc4
+80001236092f5310315cf1213fe79fed
+8000bbdd1190071001bdf312dbfdc0f7
+8000686bf7603ff1df0cfa2024f53173
+800019dff60f970bcf1820ef321b701c
+800078c403916cda618ae68ee8f61020
+80008da717b057ebaf77f50370ee7f58
+8000b2dcfb0fb709ef58197f7405c003
+8000be46f70f87fa312c2c1f5e06b19d
+80002192eac11702ef65f50f5bff30f5
+800082f60a0ef11def9d1030730d4f1b
+8000ca0beff02af13f68224e551aff68
+80000939fbaebb1a80232510f5f9919c
+80001d5c0a0fb8f66ef402e276ebb092
+800049700da0e5e2a174ed3ff2f2903e
+8000795cfa60210de0040e6e2216cf1c
+8000516c064faff2ce32044192f3cfb7
+80004907108fd504b1d7eee08cf50f43
+80009a7c037037ed4f2201017ff0f096
+8001950719bfc2148000f3517204bf2e
+8000ba04eb1f7f028019f5fef21a7f0a
+8000d5eb100162fe3f2d0bfff41d1ece
+8000004cf31f17f9ef16ff0ef7ff9ff8
+8000734bdeeffbf9501d008029e1709d
+8000ec8a1151aa0ecee50dfff4176f91
+80008d301070a8071f730ae06e1feff8
+8000d145ed702e0a30acfce0fad7e102
+8000071202ffacf0905aee1fca129eb7
+8000890cfd9f46f2ff43f03e2202cef5
+8000315bf17e94fcaf39056ea114f0d0
+800097450fae19030f79f9afa0eb510d
+8000cc2f040e80170ff802bf4f15112b
+800091f3f35fd3e97080ec8f9ef1b1f7
+8000a8e90f7082fe9f85f38f8fef3e12
+800034a7fbd0a1fb5ebf058f4c139ed4
+800086c6fb3fa8ff30710080f00ea1fe
+8000dafbeac0c4ee3153e4004aeb2d54
+8000100017ce12015f9b084f0f0cc1a2
+800057f2fb7142ef7fdbf1804c0b3089
+80000ad4f86e2afd0fe7efafadf8cf0b
+8000d66d19f13b09befb17501802c326
+8000db73f37e8ff44f6af54f27241f04
+80009611fd208b13d0da0491822f711f
+8000b72e0ecf42fd8fcd022f20fcc202
+80008681ec00ea0b31250c507bf12fd4
+8000ccf6f210ece810eee70ff5e4cd4c
+800041a6005082fc6083fc613ffc3ff1
+8000349cfabfa8f21152f2509efc21d2
+800015ab0331f902118bfc3093f1de3e
+8000a15af79048040097ffe06100c203
+80008e39e91161017ed3f9efd7118058
+80011196efd02cf4319cf49fffe0fdf0
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 50c9104..cae659a 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -943,9 +943,20 @@ def programs(case):
 PARTIAL_AT = 60
 
 
+def stored_pivot(at):
+    """The standard linear MMSE program at word at, whose STORED jumps to a PIVOT of index 0 that is followed by
+    EQUALIZE and END. A block on an index in the channel state runs the standard words; one on an index in the
+    filter state runs STORED and, right after the jump, the PIVOT."""
+    word = gen_cmem.word
+    body = gen_cmem.mmse(at)
+    body[0] = word("stored", target=at + len(body))
+    return body + [gen_cmem.pivot(0), word("equalize", passes=1), word("end")]
+
+
 def partial_image():
     """The standard image, and behind it programs that start fewer gains or row scales than the standard ones
-    or none. Returns the image and the entry word of each program."""
+    or none, and one whose STORED jumps straight to a PIVOT. Returns the image and the entry word of each
+    program."""
     word = gen_cmem.word
     inversion = gen_cmem.inversion()
     linear_gram = gen_cmem.gram(noise=1, diagonal_only=0)
@@ -963,13 +974,14 @@ def partial_image():
                                                     word("equalize", passes=1), word("end")],
         "no_filter": [linear_gram] + inversion + [word("equalize", passes=1), word("end")],
         "no_stage_filter": [linear_gram] + inversion + bare_loop,
+        "stored_pivot": stored_pivot,
     }
     image = gen_cmem.assemble()
     entries = {}
     at = PARTIAL_AT
     for name, body in programs.items():
         entries[name] = at
-        body = list(body)
+        body = list(body(at) if callable(body) else body)
         if None in body:
             body[body.index(None)] = word("next", target=at + body.index(word("select")))
         image[at:at + len(body)] = body
@@ -986,8 +998,8 @@ def unit_scale_packet(channel, vectors, n0, modulation, llr_shift):
 
 
 def program_words(case):
-    """Blocks through programs that start fewer gains or row scales than the standard ones. Each gives one packet
-    and the blocks behind it run normally. The row scale of FILTER bit 10 is the unit in every mode. A core
+    """Blocks through programs that start fewer gains or row scales than the standard ones, and a block whose
+    STORED jumps straight to a PIVOT. Each gives one packet and the blocks behind it run normally. The row scale of FILTER bit 10 is the unit in every mode. A core
     reset ahead of the phases whose block could hold the sequencer keeps a failure to its own phase."""
     gain = 0.1
     image, entries = partial_image()
@@ -1050,6 +1062,18 @@ def program_words(case):
             case.params[PAR_ERR_MASK + case.phase] = tile.ERR_PIVOT_SAT
         case.close_phase()
 
+    # A block on j writes its filter back, and the next block on j runs STORED and then at once a PIVOT, whose
+    # pivot enters the reciprocal unit while the row scales that STORED started are still being sent. That
+    # block gives one packet, whose content the specification leaves open, and the blocks behind it run.
+    case.core_reset(quiet=True)
+    case.configure(n0, 3)
+    prog(mmse=entries["stored_pivot"])
+    matrices(j, k, m)
+    case.block(j, MMSE, QAM64, channels[j], n0)
+    case.open_block(j, MMSE, QAM64, Block(case.rng, channels[j], QAM64, n0))
+    others()
+    case.close_phase()
+
 
 def run_gate(case):
     """Traffic before software has set RUN, after power-up and after a core reset alone."""
