This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/eco/final.odb`` with the clock tree, parasitics SPEF build/signoff/eco/parasitics/SS.spef at SS, SPEF build/signoff/eco/parasitics/FF.spef at FF. Run 016, commit 38b7115.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)  gate setup (ps)  gate hold (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    263.0         32.9           74.9          328.0           290.7          54.1             437.1
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    188.1         402.1          12.3          513.1           225.4          444.7            236.2
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    263.0         9032.9         74.9          9328.0          290.7          9054.1           437.1
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    188.1         9402.1         12.3          9513.1          225.4          9444.7           236.2
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    259.4         28.2           68.7          345.4           281.4          59.1             417.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    184.3         399.6          14.1          527.3           216.7          459.7            219.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    259.4         9028.2         68.7          9345.4          281.4          9059.1           417.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    184.3         9399.6         14.1          9527.3          216.7          9459.7           219.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    256.3         32.4           66.6          356.9           279.1          53.1             419.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    181.6         409.3          14.4          519.9           225.0          441.7            229.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    256.3         9032.4         66.6          9356.9          279.1          9053.1           419.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    181.6         9409.3         14.4          9519.9          225.0          9441.7           229.7
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    252.3         43.9           61.5          399.5           241.4          31.6             382.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    178.3         410.2          10.2          555.5           196.5          416.2            209.3
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    252.3         9043.9         61.5          9399.5          241.4          9031.6           382.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    178.3         9410.2         10.2          9555.5          196.5          9416.2           209.3
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    226.0         224.4          111.1         46.9            226.5          234.1            305.5
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    161.6         537.7          38.5          342.7           204.8          535.9            169.8
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    226.0         9224.4         111.1         9046.9          226.5          9234.1           305.5
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    161.6         9537.7         38.5          9342.7          204.8          9535.9           169.8
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    259.9         255.5          77.8          444.0           232.2          175.0            300.4
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    194.1         567.2          7.3           586.1           204.6          539.1            158.6
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    259.9         9255.5         77.8          9444.0          232.2          9175.0           300.4
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    194.1         9567.2         7.3           9586.1          204.6          9539.1           158.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    266.7         264.1          85.8          446.3           232.1          178.3            354.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    200.1         574.1          10.0          585.3           207.7          541.8            183.3
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    266.7         9264.1         85.8          9446.3          232.1          9178.3           354.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    200.1         9574.1         10.0          9585.3          207.7          9541.8           183.3
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    240.8         279.7          97.2          455.8           236.0          246.6            275.8
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    175.5         587.8          23.3          598.2           197.9          571.8            152.3
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    240.8         9279.7         97.2          9455.8          236.0          9246.6           275.8
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    175.5         9587.8         23.3          9598.2          197.9          9571.8           152.3
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    236.6         308.0          66.7          466.9           242.0          245.7            318.8
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    171.8         585.0          9.8           606.0           198.4          571.0            165.7
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    236.6         9308.0         66.7          9466.9          242.0          9245.7           318.8
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    171.8         9585.0         9.8           9606.0          198.4          9571.0           165.7
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    219.3         250.7          85.2          597.5           128.4          318.3            322.2
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    155.2         547.7          26.8          659.1           152.3          629.4            175.1
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    219.3         9250.7         85.2          9597.5          128.4          9318.3           322.2
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    155.2         9547.7         26.8          9659.1          152.3          9629.4           175.1
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    220.3         32.2           87.6          583.6           172.3          381.3            358.8
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    156.0         421.5          29.4          644.4           171.3          639.9            197.9
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    220.3         9032.2         87.6          9583.6          172.3          9381.3           358.8
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    156.0         9421.5         29.4          9644.4          171.3          9639.9           197.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    176.4         467.6          108.0         385.3           196.3          499.0            334.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    125.5         656.4          43.1          573.7           158.7          686.2            197.8
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    176.4         9467.6         108.0         9385.3          196.3          9499.0           334.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    125.5         9656.4         43.1          9573.7          158.7          9686.2           197.8
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    161.9         464.6          126.9         419.4           177.6          411.1            410.3
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    111.4         663.2          59.8          603.3           142.0          655.0            236.6
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    161.9         9464.6         126.9         9419.4          177.6          9411.1           410.3
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    111.4         9663.2         59.8          9603.3          142.0          9655.0           236.6
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    179.0         471.2          104.6         379.5           199.0          499.2            331.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    127.9         659.4          40.1          572.7           162.7          684.8            196.9
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    179.0         9471.2         104.6         9379.5          199.0          9499.2           331.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    127.9         9659.4         40.1          9572.7          162.7          9684.8           196.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    161.9         500.5          126.3         418.0           176.4          475.4            369.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    111.2         670.5          60.0          602.7           142.7          672.9            220.4
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    161.9         9500.5         126.3         9418.0          176.4          9475.4           369.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    111.2         9670.5         60.0          9602.7          142.7          9672.9           220.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    178.8         501.8          108.2         340.0           278.9          560.8            282.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    128.1         684.1          42.4          563.4           215.1          729.4            160.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    178.8         9501.8         108.2         9340.0          278.9          9560.8           282.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    128.1         9684.1         42.4          9563.4          215.1          9729.4           160.5
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    168.3         575.9          124.1         399.5           265.3          611.0            244.7
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.9         718.9          56.0          600.3           200.1          756.1            142.9
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    168.3         9575.9         124.1         9399.5          265.3          9611.0           244.7
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.9         9718.9         56.0          9600.3          200.1          9756.1           142.9
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    188.3         511.4          97.5          314.4           292.1          524.9            300.6
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    136.9         692.9          33.2          548.9           224.6          709.0            173.1
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    188.3         9511.4         97.5          9314.4          292.1          9524.9           300.6
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    136.9         9692.9         33.2          9548.9          224.6          9709.0           173.1
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    174.0         538.9          114.9         395.9           274.7          493.0            341.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    122.4         704.9          49.1          596.1           206.5          694.7            193.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    174.0         9538.9         114.9         9395.9          274.7          9493.0           341.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    122.4         9704.9         49.1          9596.1          206.5          9694.7           193.7
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
