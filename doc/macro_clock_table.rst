This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF. Run 009, commit 8f5599c.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    320.1         17.9           131.5         339.5           270.4
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    224.3         455.2          20.4          502.3           239.6
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    320.1         9017.9         131.5         9339.5          270.4
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    224.3         9455.2         20.4          9502.3          239.6
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    314.3         42.8           115.9         358.3           264.9
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    208.7         430.8          25.0          526.5           223.0
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    314.3         9042.8         115.9         9358.3          264.9
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    208.7         9430.8         25.0          9526.5          223.0
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    333.3         15.9           91.2          349.2           275.9
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    219.8         435.2          10.8          508.1           239.9
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    333.3         9015.9         91.2          9349.2          275.9
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    219.8         9435.2         10.8          9508.1          239.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    331.8         65.2           85.0          388.9           241.4
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    218.1         471.5          10.2          533.7           213.6
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    331.8         9065.2         85.0          9388.9          241.4
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    218.1         9471.5         10.2          9533.7          213.6
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    245.5         299.8          185.4         114.9           145.2
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    172.7         587.0          72.4          398.3           182.7
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    245.5         9299.8         185.4         9114.9          145.2
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    172.7         9587.0         72.4          9398.3          182.7
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    290.2         142.6          184.7         446.2           251.6
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    216.3         532.8          42.4          568.2           238.6
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    290.2         9142.6         184.7         9446.2          251.6
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    216.3         9532.8         42.4          9568.2          238.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    288.7         167.2          185.3         458.5           249.0
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    214.3         534.4          39.9          576.2           235.8
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    288.7         9167.2         185.3         9458.5          249.0
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    214.3         9534.4         39.9          9576.2          235.8
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    252.3         194.2          153.9         525.3           214.6
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    179.2         539.9          38.7          624.1           202.3
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    252.3         9194.2         153.9         9525.3          214.6
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    179.2         9539.9         38.7          9624.1          202.3
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    250.8         193.5          120.9         530.0           214.9
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    177.2         538.5          23.0          627.6           201.1
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    250.8         9193.5         120.9         9530.0          214.9
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    177.2         9538.5         23.0          9627.6          201.1
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    249.0         316.2          94.6          644.2           123.5
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    177.3         581.3          18.0          670.9           161.1
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    249.0         9316.2         94.6          9644.2          123.5
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    177.3         9581.3         18.0          9670.9          161.1
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    239.5         51.8           155.6         581.7           121.2
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    167.6         440.5          59.4          641.9           148.5
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    239.5         9051.8         155.6         9581.7          121.2
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    167.6         9440.5         59.4          9641.9          148.5
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    189.0         405.4          123.1         375.0           307.6
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    136.0         645.4          33.6          560.4           235.4
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    189.0         9405.4         123.1         9375.0          307.6
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    136.0         9645.4         33.6          9560.4          235.4
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    242.8         545.8          106.7         377.0           310.6
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    169.7         726.5          19.5          560.1           245.9
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    242.8         9545.8         106.7         9377.0          310.6
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    169.7         9726.5         19.5          9560.1          245.9
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    203.7         419.4          110.5         354.4           310.7
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    150.6         659.2          20.2          546.8           249.6
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    203.7         9419.4         110.5         9354.4          310.7
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    150.6         9659.2         20.2          9546.8          249.6
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    177.4         443.7          141.1         433.9           257.7
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    125.0         667.4          48.0          603.1           207.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    177.4         9443.7         141.1         9433.9          257.7
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    125.0         9667.4         48.0          9603.1          207.9
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    196.3         490.7          132.6         378.9           222.8
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    143.1         691.4          36.4          572.7           196.3
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    196.3         9490.7         132.6         9378.9          222.8
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    143.1         9691.4         36.4          9572.7          196.3
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    236.2         608.5          106.9         402.6           245.0
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    164.0         757.2          29.7          584.8           203.6
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    236.2         9608.5         106.9         9402.6          245.0
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    164.0         9757.2         29.7          9584.8          203.6
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    220.7         513.0          144.2         365.0           250.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    167.2         713.5          29.5          547.9           221.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    220.7         9513.0         144.2         9365.0          250.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    167.2         9713.5         29.5          9547.9          221.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    232.7         575.2          109.7         403.1           243.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    160.1         740.2          33.1          587.5           200.8
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    232.7         9575.2         109.7         9403.1          243.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    160.1         9740.2         33.1          9587.5          200.8
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
