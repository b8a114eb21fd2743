Hand-off build
==============

``make handoff`` on the layouts that make builds from commit a1fc6d1, with the parasitics of the
slice's run F and the top's run D, both SIGNOFF PASS. It took 375 s on four threads and passed
every check of its files (build/handoff/checks.txt). This build was made from commit 95aca83 with
a clean tree. It is not a release build: the release run of both levels has not been made.

Manifest, head and the top's files::

    commit 95aca8358f88c44f503a375b30649ae95b47e05a
    tree clean
    built 2026-12-20 15:57 UTC
    layout of ldpc_slice matches its 10 content stamps in this checkout
    parasitics of ldpc_slice from build/signoff/ldpc_slice, sign-off verdict PASS
    layout of ldpc_decoder matches its 10 content stamps in this checkout
    parasitics of ldpc_decoder from build/signoff/ldpc_decoder, sign-off verdict PASS
    constraints resolved at SS
    
           bytes  sha256                                                            file
            2451  97c8699815db0f689ebd2aff176de4a798d9d80088f7fda9dee697db78afcb77  checks.txt
            4277  f6ba92aade28b0e30cdcfea5620ad162f12966c706fec811be43acb1de0bf343  ldpc_decoder/clock_layers.rpt
       280739686  64bcb212f6e01f84176f7570391d0aebbe1e4ae93d664165ba4f4682e1ba3d0f  ldpc_decoder/ldpc_decoder.gds
           86376  879f5237930151789b03bbb6031a7373fd48c7e020216a32e4fbf319a21cf9f4  ldpc_decoder/ldpc_decoder.lef
         5602768  13423dce400462559061d3c528a30f01fcd20b123e32316fda8be8ea7eb122be  ldpc_decoder/ldpc_decoder.v
         1350450  8c0d693284a2cd2b52eaffd1aa0955609ba261abf0e3c3a7fb60698435f4af9d  ldpc_decoder/ldpc_decoder_FF.lib
       107044536  3ac8503650988d29714eaf171a04422dda2d719da5a621cd4d96b1afe76269b9  ldpc_decoder/ldpc_decoder_FF.spef
         1292549  8ca75f21dd03e805efed7528468efe3ff919142c241687b8c8480ad426f3cd0d  ldpc_decoder/ldpc_decoder_SS.lib
       107044536  3ac8503650988d29714eaf171a04422dda2d719da5a621cd4d96b1afe76269b9  ldpc_decoder/ldpc_decoder_SS.spef
         1288541  d38d7cae82e96e755fbbe0724834e6086cd4501f522bb73a08ca7b1c9cc7b384  ldpc_decoder/ldpc_decoder_TT.lib
       107044536  3ac8503650988d29714eaf171a04422dda2d719da5a621cd4d96b1afe76269b9  ldpc_decoder/ldpc_decoder_TT.spef
          215925  6285c9e643ecb67031b48400c376380cda8f5b8f71a7de8fcef6717021c0b93b  ldpc_decoder/ldpc_decoder_func.sdc
        94271773  f5391bc639d57542f3c5e214027af7a2f8a3be95e4e63592d6c43b01f6201864  ldpc_decoder/ldpc_decoder_physical.v
          216395  83b4c6037ce6d8f247ee4016d2cb6d66844bbf2177350f9716c172d6f914d0c7  ldpc_decoder/ldpc_decoder_shift.sdc
            3966  aadee76e62179a4eb7600e740e0e1d4379c592eabe9492102f1506f10c60b928  ldpc_slice/clock_layers.rpt
       116598500  bb608fabdf2963d396610b253c09c3ed61066473a9d275f04a61f0463d0f328f  ldpc_slice/ldpc_slice.gds
          626822  52c106b5f09c9c8d60caf5577d2ba6320035c132c37078984d8848dedae8dadb  ldpc_slice/ldpc_slice.lef
         6456694  a8a0277057b484fba5d1c136606cf71b6d6e1a419bdae247360a27ca9052b48f  ldpc_slice/ldpc_slice.v
        12241791  812af91e4c671fd2dfa53ed479655500d82c088b067d788dd99a850ea79ff2f6  ldpc_slice/ldpc_slice_FF.lib
       109199971  1a4c5b3ffeac958f4183eb451a3676a9e5fd14fff95cd803a94a86f868c50fed  ldpc_slice/ldpc_slice_FF.spef

Clock layer checks of both levels, from the hand-off log (exit criterion 2)::

    ok  ldpc_slice clock layers: clock core_clk: 141 upper nets, 365 leaf nets, 0 failing, none below M5
    ok  ldpc_decoder clock layers: clock core_clk: 129 upper nets, 563 leaf nets, 0 failing, none below M6

Derived Liberty against the kit's, head and totals (exit criterion 3)::

    file                                                     tightened by default unchanged over limit  other
    build/lib/SS/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib             224         42         0          0      0
    build/lib/SS/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib             224         42         0          0      0
    build/lib/SS/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib            224         42         0          0      0
    build/lib/FF/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib        158         58         0          0      0
    build/lib/FF/fakeram7_64x256.lib                                 5          1         0          0      0
    48 of 48 files differ from the kit only in tightened limits
