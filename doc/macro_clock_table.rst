This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF. Run 017, commit 16af91a.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)  gate setup (ps)  gate hold (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    267.4         34.1           67.0          346.6           311.8          35.3             399.7
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    190.8         398.2          11.1          521.4           240.2          438.2            219.5
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    267.4         9034.1         67.0          9346.6          311.8          9035.3           399.7
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    190.8         9398.2         11.1          9521.4          240.2          9438.2           219.5
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    262.0         30.2           66.9          370.1           298.1          34.8             396.0
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    185.5         385.9          11.1          538.7           224.9          419.0            214.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    262.0         9030.2         66.9          9370.1          298.1          9034.8           396.0
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    185.5         9385.9         11.1          9538.7          224.9          9419.0           214.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    261.1         27.8           63.7          375.4           292.7          56.1             392.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    184.6         383.8          15.1          522.3           231.0          449.3            213.5
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    261.1         9027.8         63.7          9375.4          292.7          9056.1           392.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    184.6         9383.8         15.1          9522.3          231.0          9449.3           213.5
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    290.4         81.9           71.2          393.0           281.4          72.9             362.5
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    205.2         467.3          12.3          538.5           221.8          481.4            182.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    290.4         9081.9         71.2          9393.0          281.4          9072.9           362.5
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    205.2         9467.3         12.3          9538.5          221.8          9481.4           182.9
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    223.3         165.0          131.9         161.9           170.5          194.3            335.7
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    157.7         496.0          50.8          412.3           162.6          497.9            183.3
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    223.3         9165.0         131.9         9161.9          170.5          9194.3           335.7
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    157.7         9496.0         50.8          9412.3          162.6          9497.9           183.3
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    261.5         185.8          86.7          451.3           242.3          120.9            340.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    193.9         516.9          3.3           584.7           211.1          505.1            168.3
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    261.5         9185.8         86.7          9451.3          242.3          9120.9           340.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    193.9         9516.9         3.3           9584.7          211.1          9505.1           168.3
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    262.4         200.9          87.6          459.7           239.9          118.0            364.4
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    194.8         535.2          9.6           589.0           210.8          505.8            182.9
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    262.4         9200.9         87.6          9459.6          239.9          9118.0           364.4
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    194.8         9535.2         9.6           9589.0          210.8          9505.8           182.9
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    243.2         190.1          94.4          457.5           223.8          120.6            328.7
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    176.5         524.2          19.0          596.8           194.0          504.9            174.6
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    243.2         9190.1         94.4          9457.5          223.8          9120.6           328.7
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    176.5         9524.2         19.0          9596.8          194.0          9504.9           174.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    235.0         182.3          69.4          472.6           218.4          121.3            341.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    169.0         517.3          10.5          608.0           188.4          504.1            184.2
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    235.0         9182.3         69.4          9472.6          218.4          9121.3           341.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    169.0         9517.3         10.5          9608.0          188.4          9504.1           184.2
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    223.3         202.2          82.7          571.6           129.0          301.7            367.7
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    157.9         538.3          24.8          657.0           137.0          612.0            202.2
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    223.3         9202.2         82.7          9571.6          129.0          9301.7           367.7
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    157.9         9538.3         24.8          9657.0          137.0          9612.0           202.2
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    228.4         21.8           106.4         613.0           145.9          299.6            324.6
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    162.7         417.0          34.3          655.6           161.4          609.7            180.4
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    228.4         9021.8         106.4         9613.0          145.9          9299.6           324.6
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    162.7         9417.0         34.3          9655.6          161.4          9609.7           180.4
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    179.4         561.0          107.0         391.6           234.8          502.1            338.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    126.8         708.3          42.2          577.5           183.3          692.8            196.5
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    179.4         9561.0         107.0         9391.6          234.8          9502.1           338.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    126.8         9708.3         42.2          9577.5          183.3          9692.8           196.5
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    169.6         538.2          122.1         417.7           220.5          487.9            355.0
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.6         700.0          56.4          601.6           170.6          690.8            203.5
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    169.6         9538.2         122.1         9417.7          220.5          9487.9           355.0
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.6         9700.0         56.4          9601.6          170.6          9690.8           203.5
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    183.3         535.4          103.7         382.6           237.7          479.2            357.1
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    130.3         705.4          38.9          570.6           186.5          687.4            199.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    183.3         9535.4         103.7         9382.7          237.7          9479.2           357.1
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    130.3         9705.4         38.9          9570.6          186.5          9687.4           199.2
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    167.5         480.6          123.1         419.3           216.2          428.9            396.0
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    114.7         674.5          58.1          603.4           167.8          667.0            226.1
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    167.5         9480.6         123.1         9419.3          216.2          9428.9           396.0
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    114.7         9674.5         58.1          9603.4          167.8          9667.0           226.1
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    192.4         572.7          90.6          332.6           257.5          533.8            301.7
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    139.2         707.9          28.3          556.9           195.6          722.9            161.1
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    192.4         9572.7         90.6          9332.6          257.5          9533.8           301.7
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    139.2         9707.9         28.3          9556.9          195.6          9722.9           161.1
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    178.2         568.9          103.3         427.2           235.7          532.4            309.7
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    124.6         705.0          44.1          611.2           175.8          719.2            172.8
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    178.2         9568.9         103.3         9427.2          235.7          9532.4           309.7
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    124.6         9705.0         44.1          9611.2          175.8          9719.2           172.8
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    195.3         575.8          90.9          335.5           268.9          558.2            276.4
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    141.9         710.9          27.3          560.1           200.3          736.5            145.8
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    195.3         9575.8         90.9          9335.5          268.9          9558.2           276.4
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    141.9         9710.9         27.3          9560.1          200.3          9736.5           145.8
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    171.0         563.5          118.2         434.7           233.0          557.9            289.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    117.7         699.6          55.2          617.6           171.2          726.4            168.1
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    171.0         9563.5         118.2         9434.7          233.0          9557.9           289.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    117.7         9699.6         55.2          9617.6          171.2          9726.4           168.1
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
