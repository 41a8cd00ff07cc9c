This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/full/parasitics/SS.spef at SS, SPEF build/signoff/full/parasitics/FF.spef at FF. Run 014, commit f7a7de9.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)  gate setup (ps)  gate hold (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    262.7         32.9           74.9          328.0           290.9          54.1             437.1
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    188.0         402.1          12.3          513.1           225.5          444.7            236.2
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    262.7         9032.9         74.9          9328.0          290.9          9054.1           437.1
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    188.0         9402.1         12.3          9513.1          225.5          9444.7           236.2
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    259.2         28.2           68.7          345.4           281.6          59.2             417.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    184.1         399.6          14.1          527.3           216.9          459.7            219.4
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    259.2         9028.2         68.7          9345.4          281.6          9059.2           417.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    184.1         9399.7         14.1          9527.3          216.9          9459.7           219.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    256.1         32.4           66.6          356.8           279.3          53.2             419.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    181.4         409.3          14.4          519.9           225.1          441.7            229.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    256.1         9032.4         66.6          9356.8          279.3          9053.2           419.4
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    181.4         9409.3         14.4          9519.9          225.1          9441.7           229.7
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    252.1         44.0           61.3          399.6           241.6          31.7             382.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    178.1         410.3          10.2          555.5           196.7          416.2            209.3
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    252.1         9044.0         61.3          9399.6          241.6          9031.7           382.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    178.1         9410.3         10.2          9555.5          196.7          9416.2           209.3
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    225.8         230.1          111.2         47.2            226.4          234.4            305.6
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    161.4         537.8          38.5          342.7           204.8          536.1            169.8
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    225.8         9230.1         111.2         9047.2          226.4          9234.4           305.6
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    161.4         9537.8         38.5          9342.7          204.8          9536.1           169.8
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    259.7         255.5          77.8          443.9           232.2          175.0            300.4
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    193.9         567.2          7.3           586.0           204.6          539.1            158.6
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    259.7         9255.5         77.8          9443.9          232.2          9175.0           300.4
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    193.9         9567.2         7.3           9586.0          204.6          9539.1           158.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    266.4         264.1          85.8          446.2           232.1          178.3            354.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    200.0         574.1          10.0          585.2           207.7          541.8            183.3
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    266.4         9264.1         85.8          9446.2          232.1          9178.3           354.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    200.0         9574.1         10.0          9585.2          207.7          9541.8           183.3
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    240.6         279.7          97.2          455.5           236.0          246.6            275.8
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    175.3         587.8          23.3          598.0           197.9          571.8            152.3
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    240.6         9279.7         97.2          9455.5          236.0          9246.6           275.8
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    175.3         9587.8         23.3          9598.0          197.9          9571.8           152.3
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    236.4         308.0          66.7          466.7           242.0          245.7            318.8
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    171.7         585.0          9.8           605.8           198.4          571.0            165.7
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    236.4         9308.0         66.7          9466.7          242.0          9245.7           318.8
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    171.7         9585.0         9.8           9605.8          198.4          9571.0           165.7
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    219.1         259.4          85.2          605.0           128.7          320.0            322.2
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    155.0         549.9          26.8          661.9           152.4          630.0            175.1
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    219.1         9259.4         85.2          9605.0          128.7          9320.0           322.2
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    155.0         9549.9         26.8          9661.9          152.4          9630.0           175.1
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    220.1         32.8           87.6          583.6           172.4          381.3            358.7
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    155.8         421.7          29.4          644.4           171.4          639.9            197.9
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    220.1         9032.8         87.6          9583.6          172.4          9381.3           358.7
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    155.8         9421.7         29.4          9644.4          171.4          9639.9           197.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    176.2         467.7          108.0         391.7           196.3          499.0            334.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    125.3         656.4          43.1          576.2           158.7          686.2            197.7
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    176.2         9467.7         108.0         9391.7          196.3          9499.0           334.9
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    125.3         9656.4         43.1          9576.2          158.7          9686.2           197.7
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    161.8         464.6          126.8         425.7           177.7          411.1            410.2
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    111.3         663.2          59.7          605.8           142.1          655.1            236.5
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    161.8         9464.6         126.8         9425.7          177.7          9411.1           410.2
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    111.3         9663.2         59.7          9605.8          142.1          9655.1           236.5
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    178.8         471.3          104.5         385.8           199.2          499.2            331.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    127.8         659.5          40.0          575.1           162.7          684.9            196.9
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    178.8         9471.3         104.5         9385.8          199.2          9499.2           331.2
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    127.8         9659.5         40.0          9575.1          162.7          9684.9           196.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    161.7         500.5          126.2         424.4           176.4          475.5            369.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    111.1         670.5          59.9          605.3           142.7          672.9            220.4
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    161.7         9500.5         126.2         9424.4          176.4          9475.5           369.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    111.1         9670.5         59.9          9605.3          142.7          9672.9           220.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    178.6         501.8          108.1         344.5           277.6          560.8            282.3
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    128.0         684.2          42.4          565.8           212.9          729.4            160.4
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    178.6         9501.8         108.1         9344.5          277.6          9560.8           282.3
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    128.0         9684.2         42.4          9565.8          212.9          9729.4           160.4
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    167.2         575.1          125.0         404.8           260.3          610.9            245.2
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    116.1         718.3          56.7          603.4           195.6          756.0            143.3
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    167.2         9575.1         125.0         9404.8          260.3          9610.9           245.2
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    116.1         9718.3         56.7          9603.4          195.6          9756.0           143.3
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    188.0         511.3          97.6          319.2           286.9          524.9            300.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    136.7         692.9          33.3          551.1           220.3          709.0            173.2
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    188.0         9511.3         97.6          9319.2          286.9          9524.9           300.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    136.7         9692.9         33.3          9551.1          220.3          9709.0           173.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    173.8         538.9          114.9         400.3           269.7          493.0            341.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    122.2         704.9          49.1          598.5           202.5          694.7            193.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    173.8         9538.9         114.9         9400.3          269.7          9493.0           341.2
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    122.2         9704.9         49.1          9598.5          202.5          9694.7           193.7
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============  ===============  ==============
