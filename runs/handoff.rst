Hand-off build
==============

The hand-off of release 1.0, built by ``make release`` in a fresh clone at commit 8b8a179 with a
clean tree, on the layouts and sign-off runs of that release (runs/release.rst). It took 419 s on
four threads and passed every check of its 31 files (build/handoff/checks.txt).

Manifest, head and the files of the top and of the hand-off as a whole::

    commit 8b8a1794c1194d09b9204aad9aa81ebceb3f3482
    tree clean
    built 2026-12-20 19:17 UTC
    layout of ldpc_slice matches its 10 content stamps in this checkout
    parasitics of ldpc_slice from build/signoff/ldpc_slice, sign-off verdict PASS
    layout of ldpc_decoder matches its 10 content stamps in this checkout
    parasitics of ldpc_decoder from build/signoff/ldpc_decoder, sign-off verdict PASS
    constraints resolved at SS
    
           bytes  sha256                                                            file
            2735  bcf6676aead2f51057d844466cdeb3a14aa9ea51cfac00bd0ac0d00d5d8d75a2  checks.txt
            4277  f6ba92aade28b0e30cdcfea5620ad162f12966c706fec811be43acb1de0bf343  ldpc_decoder/clock_layers.rpt
       280739686  5107334ce2c95d7b5d9abcd3968a00c58bdba21419af0769c6f683323b893402  ldpc_decoder/ldpc_decoder.gds
           86376  879f5237930151789b03bbb6031a7373fd48c7e020216a32e4fbf319a21cf9f4  ldpc_decoder/ldpc_decoder.lef
         5602768  13423dce400462559061d3c528a30f01fcd20b123e32316fda8be8ea7eb122be  ldpc_decoder/ldpc_decoder.v
         1350450  8c0d693284a2cd2b52eaffd1aa0955609ba261abf0e3c3a7fb60698435f4af9d  ldpc_decoder/ldpc_decoder_FF.lib
       107044536  cbeb73b87288406011fb56c5f77908fb033da9866901675f27c6284638918550  ldpc_decoder/ldpc_decoder_FF.spef
         1292549  8ca75f21dd03e805efed7528468efe3ff919142c241687b8c8480ad426f3cd0d  ldpc_decoder/ldpc_decoder_SS.lib
       107044536  cbeb73b87288406011fb56c5f77908fb033da9866901675f27c6284638918550  ldpc_decoder/ldpc_decoder_SS.spef
         1288541  d38d7cae82e96e755fbbe0724834e6086cd4501f522bb73a08ca7b1c9cc7b384  ldpc_decoder/ldpc_decoder_TT.lib
       107044536  cbeb73b87288406011fb56c5f77908fb033da9866901675f27c6284638918550  ldpc_decoder/ldpc_decoder_TT.spef
          303115  1a6f8b4526b20aa510066deff9b706fd831f6c6668bd2e1752ddc3bdda08d775  ldpc_decoder/ldpc_decoder_chains.txt
          215925  6285c9e643ecb67031b48400c376380cda8f5b8f71a7de8fcef6717021c0b93b  ldpc_decoder/ldpc_decoder_func.sdc
        94271773  f5391bc639d57542f3c5e214027af7a2f8a3be95e4e63592d6c43b01f6201864  ldpc_decoder/ldpc_decoder_physical.v
          216395  83b4c6037ce6d8f247ee4016d2cb6d66844bbf2177350f9716c172d6f914d0c7  ldpc_decoder/ldpc_decoder_shift.sdc
            5254  78f3f40b632c32f9bf50b2e6dc366275052ab04d118b6a447f74303c60a11634  liberty/compare_liberty.rpt
            7593  71e4b89b2d8b719b9ed0b7adb8158cb3086f59e715b0ffa53909df98f7bdcbed  liberty/derive_liberty.py

The slice's fourteen files are listed in the same way, among them::

          626822  52c106b5f09c9c8d60caf5577d2ba6320035c132c37078984d8848dedae8dadb  ldpc_slice/ldpc_slice.lef
         6456694  a8a0277057b484fba5d1c136606cf71b6d6e1a419bdae247360a27ca9052b48f  ldpc_slice/ldpc_slice.v
          265754  6eeb4c9314226fecd54ad591858acca6035d8224af738b1da0a68bd9dd08a178  ldpc_slice/ldpc_slice_chains.txt

Clock layer checks of both levels, from build/handoff/checks.txt (exit criterion 2)::

    ldpc_slice clock layers: clock core_clk: 141 upper nets, 365 leaf nets, 0 failing, none below M5
    ldpc_decoder clock layers: clock core_clk: 129 upper nets, 563 leaf nets, 0 failing, none below M6

Derived Liberty against the kit's, head and totals (exit criterion 3)::

    file                                                     tightened by default unchanged over limit  other
    build/lib/SS/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib             224         42         0          0      0
    build/lib/SS/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib             224         42         0          0      0
    build/lib/SS/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib            224         42         0          0      0
    ...
    build/lib/FF/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib        158         58         0          0      0
    build/lib/FF/fakeram7_64x256.lib                                 5          1         0          0      0
    48 of 48 files differ from the kit only in tightened limits

Against the earlier build from commit 95aca83 on the same layouts, 20 of its 29 files are equal
byte for byte. The six SPEF files differ only in their ``*DATE`` line, and the two GDS files only
in the date stamps of the library and its structures (every other record compared equal). The
two chain files (LEVEL_chains.txt) are new, and checks.txt has their lines.

The read-back figures differ between the two tools for the slice, as the README's section
Hand-off explains: OpenSTA leaves registers behind a clock gate untimed when the gate's test
enable is held at 1 (shift mode), and reports the same clock arrival at a port delay's reference
pin for launch and capture::

    ldpc_slice read-back func: at SS setup 29.2 ps, hold 27.1 ps in layout tool, setup 29.3 ps, hold 37.5 ps in OpenSTA
    ldpc_slice read-back shift: at SS setup 34.1 ps, hold 27.1 ps in layout tool, setup 9291.1 ps, hold 63.8 ps in OpenSTA
    ldpc_decoder read-back func: at SS setup 35.1 ps, hold 36.2 ps in layout tool, setup 35.2 ps, hold 36.2 ps in OpenSTA
    ldpc_decoder read-back shift: at SS setup 257.9 ps, hold 36.2 ps in layout tool, setup 258.0 ps, hold 36.2 ps in OpenSTA
