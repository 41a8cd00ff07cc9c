This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flow/final.odb`` with the clock tree, parasitics SPEF build/signoff/run007/parasitics/SS.spef at SS, SPEF build/signoff/run007/parasitics/FF.spef at FF.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    309.8         26.1           147.5         316.8           206.7
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    208.1         427.2          40.0          496.9           209.3
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    309.8         9026.1         147.5         9316.8          206.7
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    208.1         9427.2         40.0          9496.9          209.3
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    302.0         -7.9           117.3         344.9           208.7
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    200.7         387.6          21.8          522.2           189.1
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    302.0         8992.1         117.3         9344.9          208.7
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    200.7         9387.6         21.8          9522.2          189.1
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    370.1         28.9           165.0         259.1           235.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    256.1         446.8          31.1          434.3           242.9
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    370.1         9028.9         165.0         9259.1          235.7
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    256.1         9446.8         31.1          9434.3          242.9
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    328.5         19.0           108.2         337.3           168.7
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    215.0         427.5          16.4          508.8           185.2
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    328.5         9019.0         108.2         9337.3          168.7
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    215.0         9427.5         16.4          9508.8          185.2
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    323.1         217.8          152.2         68.7            181.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    222.6         566.4          23.1          344.1           208.1
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    323.1         9217.8         152.2         9068.7          181.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    222.6         9566.4         23.1          9344.1          208.1
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    475.4         213.2          186.7         380.0           319.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    327.0         611.3          15.2          507.5           280.0
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    475.4         9213.2         186.7         9380.0          319.9
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    327.0         9611.3         15.2          9507.5          280.0
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    339.2         104.6          258.9         522.1           199.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    236.4         530.7          70.8          601.8           199.4
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    339.2         9104.6         258.9         9522.1          199.6
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    236.4         9530.7         70.8          9601.8          199.4
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    402.2         239.3          180.7         401.6           275.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    263.5         585.7          45.3          545.2           240.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    402.2         9239.3         180.7         9401.6          275.1
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    263.5         9585.7         45.3          9545.2          240.1
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    329.0         127.1          213.0         480.0           215.9
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    226.7         528.6          65.8          585.1           208.4
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    329.0         9127.1         213.0         9480.0          215.9
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    226.7         9528.6         65.8          9585.1          208.4
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    308.4         424.1          133.1         660.3           111.4
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    197.3         661.6          32.9          680.8           165.8
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    308.4         9424.1         133.1         9660.3          111.4
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    197.3         9661.6         32.9          9680.8          165.8
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    273.5         54.7           201.8         629.5           107.0
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    173.2         443.8          73.4          627.3           168.3
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    273.5         9054.7         201.8         9629.5          107.0
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    173.2         9443.8         73.4          9627.3          168.3
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    333.4         421.6          116.2         328.3           290.0
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    216.5         676.5          18.1          504.2           248.6
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    333.4         9421.6         116.2         9328.3          290.0
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    216.5         9676.5         18.1          9504.2          248.6
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    313.6         412.0          83.0          370.8           259.3
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    196.0         666.2          13.7          544.4           217.8
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    313.6         9412.0         83.0          9370.8          259.3
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    196.0         9666.2         13.7          9544.4          217.8
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    320.8         408.2          153.1         345.3           284.3
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    220.3         689.4          22.6          516.1           253.5
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    320.8         9408.2         153.1         9345.3          284.3
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    220.3         9689.4         22.6          9516.1          253.5
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    312.4         411.8          79.9          370.2           260.0
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    194.6         665.8          13.4          557.1           217.2
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    312.4         9411.8         79.9          9370.2          260.0
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    194.6         9665.8         13.4          9557.1          217.2
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    322.2         440.2          98.5          332.9           280.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    206.1         678.2          13.6          518.3           236.6
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    322.2         9440.2         98.5          9332.9          280.5
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    206.1         9678.2         13.6          9518.3          236.6
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    315.0         529.5          85.5          415.1           265.5
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    198.7         724.7          12.3          562.9           223.0
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    315.0         9529.5         85.5          9415.1          265.5
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    198.7         9724.7         12.3          9562.9          223.0
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    321.6         440.7          92.0          322.7           286.9
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    205.4         678.5          11.8          513.5           241.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    321.6         9440.7         92.0          9322.7          286.9
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    205.4         9678.5         11.8          9513.5          241.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    311.6         480.8          83.8          409.6           263.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    194.9         700.9          13.3          562.8           219.9
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    311.6         9480.8         83.8          9409.6          263.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    194.9         9700.9         13.3          9562.8          219.9
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
