.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

========================
Implementation run table
========================

1 Runs
======

Each run below was made from the commit named, with eight router threads.
Runs G1 to G18 are the 1.0 GHz grade, timed against 1,000 ps.
Setup slack is at SS with 5% OCV and 35 ps uncertainty, hold at FF. Before the
clock tree, slack is by ideal clocks. Area is the standard-cell area without
macros. A record of each run that decided something follows the table.

===  ==============================  =========  ============  ========  ========  =========  ========  =====  ===========  ===========
Run  Level and stage reached         Commit     Instances     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)   Record
===  ==============================  =========  ============  ========  ========  =========  ========  =====  ===========  ===========
1    Tile synthesis, 6 units         fbdc70a    56,815 cells  .         .         .          .         .      .            unit_count
2    Tile placement, 6 units         fbdc70a    64,783        0         0         .          .         .      .            unit_count
3    Tile synthesis, 4 units         692bd5b    44,313 cells  .         .         .          .         .      14,917       unit_count
4    Tile placement, 4 units         692bd5b    51,386        0 (+73)   0         0 (+0.1)   .         .      7,340        unit_count
5    Array floorplan                 1eb53f6    .             .         .         .          .         .      .            array_constants
6    Array placement                 8300fa5    22,255        0 (+41)   0         0 (+0.1)   .         .      3,610        array_constants
7    Tile placement, kit update      d3e5fd4    50,904        0 (+84)   0         0 (+0.2)   .         .      7,347        eco_margin
8    Tile clock tree                 9bcde36    52,181        0 (+88)   0         0 (+9.5)   .         .      .            tile_route
9    Tile route, final, sign-off     9bcde36    53,687        0 (+120)  0         0 (+7.8)   0         0      7,532        tile_route
10   Array clock tree, global route  e11147e    22,375        -15       -65       0 (+9.4)   10,140    .      .            array_route
11   Tile whole sign-off             6994f1f    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        tile_signoff
12   Array route, fences             6994f1f    23,300        0 (+84)   0         0 (+8.6)   0         0      .            array_route
13   Array route, scan and skew fix  7cd2a28    24,379        0 (+20)   0         0 (+8.3)   0         0      3,681        array_route
14   Flat timing, both levels        dffed49    453,875       0 (+65)   0         0 (+6.9)   .         .      .            flat_checks
15   Array route, grid, slew, GDS    a5e71fc    24,966        0 (+80)   0         0 (+8.7)   0         0      3,719        array_route
16   Flat timing, both levels        b21faa9    454,462       0 (+68)   0         0 (+6.9)   .         .      .            flat_checks
17   make signoff: tile whole run    cee3430    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        full_signoff
17   make signoff: array whole run   cee3430    24,966        0 (+89)   0         0 (+7.7)   0         0      3,719        full_signoff
18   Array route, framing check      6f4d742    24,689        0 (+87)   0         0 (+8.4)   0         .      3,771        array_framing
19   DRC draws, tile and array       6f4d742    .             .         .         .          .         0      .            drc_draws
E1   Tile frozen on updated kit      37cb8a3    53,687        0 (+114)  0         0 (+8.4)   0         .      7,514        eco_tile
E2   Tile ECO stage and sign-off     37cb8a3    53,687        0 (+114)  0         0 (+8.4)   0         0      7,514        eco_tile
E3   Array frozen, installed kit     37cb8a3    24,689        0 (+87)   0         0 (+8.4)   0         .      3,771        eco_array
E4   Array frozen on updated kit     37cb8a3    24,689        0 (+82)   0         0 (+9.0)   0         .      3,771        eco_array
E5   Array ECO stage and sign-off    37cb8a3    24,689        0 (+82)   0         0 (+9.0)   0         .      3,771        eco_array
E6   Flat timing, frozen and ECO     37cb8a3    .             0 (+63)   0         0 (+6.9)   .         .      .            eco_array
20   make signoff: tile whole run    e5d7348    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        release
20   make signoff: own checks, both  e5d7348    .             0 (+76)   0         0 (+6.9)   .         .      .            release
21   Array whole run again           e5d7348    24,689        0 (+87)   0         0 (+8.4)   0         0      3,771        release
21   tile_eco whole run, --record    5131723    53,687        0 (+114)  0         0 (+8.4)   0         0      7,514        release
21   array_eco whole run, --record   5131723    24,689        0 (+82)   0         0 (+9.0)   0         0      3,771        release
22   Gate simulation and mutants     d44391d    .             .         .         .          .         .      .            release
23   make signoff: tile whole run    2253c25    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        release
23   make signoff: tile_eco          2253c25    53,687        0 (+114)  0         0 (+8.4)   0         0      7,514        release
23   make signoff: own checks, both  2253c25    .             0 (+63)   0         0 (+6.9)   .         .      .            release
23   make signoff: array whole run   2253c25    24,689        0 (+87)   0         0 (+8.4)   0         0      3,771        release
23   make signoff: array_eco         2253c25    24,689        0 (+82)   0         0 (+9.0)   0         0      3,771        release
24   Array bench trial, phases       0f6ddc6    .             .         .         .          .         .      .            release
25   DRC draws, array and tile       2253c25    .             .         .         .          .         0      .            drc_draws
26   Tile release bars               2253c25    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        release
G1   Tile, 1.0 GHz trial, placed     3681560    51,467        0 (+42)   0         0 (+0.1)   .         .      7,328        grade_1ghz
G1   Tile, 1.0 GHz trial, final      3681560    54,638        0 (+46)   0         0 (+8.5)   0         0      7,575        grade_1ghz
G1   Array, 1.0 GHz trial, placed    3681560    19,561        -130      -3,096    0 (+0.2)   .         .      3,323        grade_1ghz
G1   Array, 1.0 GHz trial, final     3681560    24,547        -61       -645      0 (+7.7)   0         0      3,717        grade_1ghz
G2   Tile whole sign-off, trial      3681560    54,638        0 (+57)   0         0 (+9.6)   0         0      7,575        grade_1ghz
G3   Tile power and IR drop, trial   52d6d06    .             .         .         .          .         .      .            grade_1ghz
G4   Array trunk trial, final        3681560    .             -46       -372      0 (+9.0)   0         0      .            grade_1ghz
G5   Tile port buffers, grid, final  525854c    54,379        0 (+66)   0         0 (+4.6)   0         0      .            grade_1ghz
G6   Tile power and IR drop, grid    525854c    .             .         .         .          .         .      .            grade_1ghz
G7   Array ECO trial, four rounds    01afe02    24,785        0 (+0.3)  0         0 (+4.9)   0         0      .            grade_1ghz
G8   Tile, 500 ps strobes, final     52d6d06    .             0 (+48)   0         0 (+9.7)   0         0      .            grade_1ghz
G8   Array, 500 ps strobes, final    52d6d06    .             0 (+11)   0         0 (+8.5)   0         0      .            grade_1ghz
G9   Array ECO, output hold margin   01afe02    .             0 (+11)   0         0 (+8.3)   0         0      .            grade_1ghz
G10  Tile whole sign-off, G8 build   39e41c1    .             .         .         .          .         .      .            grade_1ghz
G11  Array checks, no DRC, G9 build  1aaa762    .             .         .         .          .         .      .            grade_1ghz
G12  Tile final, repair fixes        8372133    .             0 (+51)   0         0 (+4.7)   0         0      .            grade_1ghz
G13  Tile final, 1.0 GHz             8372133    54,556        0 (+34)   0         0 (+5.6)   0         0      7,545        grade_1ghz
G13  Array final, output margins     8372133    25,636        0 (+18)   0         0 (+5.5)   0         0      3,814        grade_1ghz
G13  Flat timing, 1.0 GHz            8372133    .             0 (+23)   0         0 (+5.5)   .         .      .            grade_1ghz
G14  tile_1ghz whole run, --record   8372133    54,556        0 (+45)   0         0 (+10.2)  0         0      7,545        grade_1ghz
G15  array_1ghz whole run, --record  8372133    25,636        0 (+20)   0         0 (+6.8)   0         0      3,814        grade_1ghz
G16  array_1ghz mutants alone        170f8a4    .             .         .         .          .         .      .            grade_1ghz
G17  Tile DRC draws, seeds 1 and 2   8b101bd    .             .         .         .          .         0      .            grade_1ghz
G18  Array DRC draws, seeds 1 and 2  9160ae6    .             .         .         .          .         0      .            grade_1ghz
27   make signoff, set 1ghz: tile    170f8a4    54,556        0 (+45)   0         0 (+10.2)  0         0      7,545        release_1ghz
27   make signoff, set 1ghz: array   170f8a4    25,636        0 (+20)   0         0 (+6.8)   0         0      3,814        release_1ghz
28   make signoff: tile              170f8a4    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        release_1ghz
28   make signoff: tile_eco          170f8a4    53,687        0 (+114)  0         0 (+8.4)   0         0      7,514        release_1ghz
28   make signoff: own checks, both  170f8a4    .             0 (+63)   0         0 (+6.9)   .         .      .            release_1ghz
28   make signoff: array             170f8a4    24,689        0 (+87)   0         0 (+8.4)   0         0      3,771        release_1ghz
28   array_eco again, alone          170f8a4    24,689        0 (+82)   0         0 (+9.0)   0         0      3,771        release_1ghz
29   make signoff, all: stopped      99403b9    .             .         .         .          .         .      .            release_1ghz
30   make signoff: tile              1970675    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        release_1ghz
30   make signoff: tile_eco          1970675    53,687        0 (+114)  0         0 (+8.4)   0         0      7,514        release_1ghz
30   make signoff: tile_1ghz         1970675    54,556        0 (+45)   0         0 (+10.2)  0         0      7,545        release_1ghz
30   make signoff: own checks, all   1970675    .             0 (+23)   0         0 (+5.5)   .         .      .            release_1ghz
30   make signoff: array             1970675    24,689        0 (+87)   0         0 (+8.4)   0         0      3,771        release_1ghz
30   make signoff: array_eco, stop   1970675    .             .         .         .          .         .      .            release_1ghz
31   Array build, frozen, final      234d5f6    25,002        0 (+72)   0         0 (+8.6)   0         0      3,767        register_port
31   Array build, 1.0 GHz, final     234d5f6    23,280        0 (+6)    0         0 (+4.1)   0         0      3,687        register_port
31   Sign-off: tile, tile_eco        7a9d419    53,687        0 (+120)  0         0 (+7.8)   0         0      7,514        register_port
31   Sign-off: tile_1ghz             56ef2b3    54,556        0 (+45)   0         0 (+10.2)  0         0      7,545        register_port
31   Own checks, three sets          56ef2b3    .             0 (+10)   0         0 (+6.9)   .         .      .            register_port
31   Sign-off: array, first run      56ef2b3    25,002        0 (+72)   0         0 (+8.6)   0         0      3,767        register_port
31   Sign-off: array again, grade    56ef2b3    .             .         .         .          .         .      .            register_port
32   make signoff steps: array       56ef2b3    25,002        0 (+72)   0         0 (+8.6)   0         0      3,767        register_port
32   Sign-off: array_eco             56ef2b3    25,002        0 (+66)   0         0 (+9.4)   0         0      3,767        register_port
32   Sign-off: array_1ghz            56ef2b3    23,280        0 (+6)    0         0 (+4.1)   0         0      3,687        register_port
33   make signoff steps, grade set   3646e68    54,556        0 (+45)   0         0 (+10.2)  0         0      7,545        register_port
33   Sign-off: array_1ghz            3646e68    23,280        0 (+6)    0         0 (+4.1)   0         0      3,687        register_port
===  ==============================  =========  ============  ========  ========  =========  ========  =====  ===========  ===========

A figure in parentheses is the worst slack where no endpoint fails.
