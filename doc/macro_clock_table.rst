This table is written by ``scripts/macro_clock_table.tcl``. Measured on ``build/flowA/final.odb`` with the clock tree, parasitics SPEF build/signoff/full_A/parasitics/SS.spef at SS, SPEF build/signoff/full_A/parasitics/FF.spef at FF.

===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
macro                                        master           mode   corner  clock  arrival (ps)  setup in (ps)  hold in (ps)  setup out (ps)  hold out (ps)
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    278.9         8.0            148.7         416.9           213.9
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    196.7         387.2          29.9          539.0           204.5
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    278.9         9008.0         148.7         9416.9          213.9
u_array.g_window[0].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    196.7         9387.2         29.9          9539.0          204.5
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    284.2         12.0           118.8         429.8           184.0
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    186.6         380.7          31.7          564.2           185.1
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    284.2         9012.0         118.8         9429.8          184.0
u_array.g_window[1].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    186.6         9380.7         31.7          9564.2          185.1
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    329.7         -9.7           158.6         346.0           287.5
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    219.2         412.0          40.3          502.6           234.8
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    329.7         8990.3         158.6         9346.0          287.5
u_array.g_window[2].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    219.2         9412.0         40.3          9502.6          234.8
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ss      clk    328.9         13.2           80.8          384.3           253.3
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   func   ff      clk    201.3         396.6          16.5          553.2           196.3
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ss      clk    328.9         9013.2         80.8          9384.3          253.3
u_array.g_window[3].u_window_ram.u_ram       fakeram_256x64   shift  ff      clk    201.3         9396.6         16.5          9553.2          196.3
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ss      clk    250.1         238.1          177.6         146.8           77.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  func   ff      clk    168.1         556.4          61.3          410.9           156.3
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ss      clk    250.1         9238.1         177.6         9146.8          77.4
u_array.u_reference_ram.u_ram                fakeram7_256x32  shift  ff      clk    168.1         9556.4         61.3          9410.9          156.3
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    475.2         322.3          174.4         325.8           310.1
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    329.8         664.6          19.2          484.4           292.2
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    475.2         9322.3         174.4         9325.8          310.1
u_capture.g_bank[0].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    329.8         9664.6         19.2          9484.4          292.2
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    360.0         223.4          236.2         450.4           205.8
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    252.2         590.5          61.7          567.5           222.5
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    360.0         9223.4         236.2         9450.4          205.8
u_capture.g_bank[1].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    252.2         9590.5         61.7          9567.5          222.5
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    348.4         164.0          161.2         490.5           209.7
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    255.4         562.0          14.3          576.5           229.6
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    348.4         9164.0         161.2         9490.5          209.7
u_capture.g_bank[2].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    255.4         9562.0         14.3          9576.5          229.6
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ss      clk    342.3         186.0          174.6         504.0           207.4
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  func   ff      clk    250.4         581.3          26.4          585.5           226.5
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ss      clk    342.3         9186.0         174.6         9504.0          207.4
u_capture.g_bank[3].u_capture_ram.u_ram      fakeram_256x128  shift  ff      clk    250.4         9581.3         26.4          9585.5          226.5
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ss      clk    304.6         379.1          126.4         655.8           105.8
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   func   ff      clk    196.9         645.9          32.3          672.3           163.8
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ss      clk    304.6         9379.1         126.4         9655.8          105.8
u_classifier.u_store.u_descriptor_ram.u_ram  fakeram_256x64   shift  ff      clk    196.9         9645.9         32.3          9672.3          163.8
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ss      clk    314.5         18.2           188.3         563.7           152.0
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   func   ff      clk    206.8         436.3          56.0          594.8           189.0
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ss      clk    314.5         9018.2         188.3         9563.7          152.0
u_classifier.u_walker.u_tree_ram.u_ram       fakeram7_64x28   shift  ff      clk    206.8         9436.3         56.0          9594.8          189.0
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    311.1         337.9          157.2         405.5           218.2
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    213.7         647.1          27.7          558.2           228.5
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    311.1         9337.9         157.2         9405.5          218.2
u_prefix.g_line[0].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    213.7         9647.1         27.7          9558.2          228.5
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    226.4         469.7          138.9         504.0           138.3
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    141.0         665.3          47.5          642.2           156.9
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    226.4         9469.7         138.9         9504.0          138.3
u_prefix.g_line[1].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    141.0         9665.3         47.5          9642.2          156.9
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    329.8         467.2          139.4         381.5           232.8
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    231.5         702.1          10.0          537.4           241.5
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    329.8         9467.2         139.4         9381.5          232.8
u_prefix.g_line[2].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    231.5         9702.1         10.0          9537.4          241.5
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    272.8         472.1          129.8         457.4           177.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    174.9         677.5          31.7          608.2           186.1
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    272.8         9472.1         129.8         9457.4          177.9
u_prefix.g_line[3].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    174.9         9677.5         31.7          9608.2          186.1
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    345.9         507.0          96.3          375.6           278.2
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    223.3         708.0          5.5           533.2           235.7
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    345.9         9507.0         96.3          9375.6          278.2
u_prefix.g_line[4].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    223.3         9708.0         5.5           9533.2          235.7
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    308.1         506.8          141.1         444.3           237.1
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    211.0         737.7          27.1          566.5           219.5
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    308.1         9506.8         141.1         9444.3          237.1
u_prefix.g_line[5].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    211.0         9737.7         27.1          9566.5          219.5
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    268.3         464.9          179.2         450.8           211.3
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    182.4         686.8          44.0          575.6           200.7
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    268.3         9464.9         179.2         9450.8          211.3
u_prefix.g_line[6].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    182.4         9686.8         44.0          9575.6          200.7
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ss      clk    268.6         409.5          196.3         481.3           181.3
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   func   ff      clk    171.2         677.5          74.4          604.9           184.5
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ss      clk    268.6         9409.5         196.3         9481.3          181.3
u_prefix.g_line[7].u_delay_line.u_ram        fakeram_256x64   shift  ff      clk    171.2         9677.5         74.4          9604.9          184.5
===========================================  ===============  =====  ======  =====  ============  =============  ============  ==============  =============
