# written by eco/frozen_list.py from the cell record of the ECO on revision B
[frozen]
start = "build/base/tree/build/rau_b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_tile.tile_cycles*",
  "u_ahb.cycles_value*",
  "u_ahb.phase_cycles*",
  "u_tile.u_count_cg.*",
  "u_ahb.u_fabric_sample.*",
  "clkbuf_eco_*",
  "_10031_",
  "_10034_",
  "_10036_",
  "_10040_",
  "_10044_",
  "_10045_",
  "_10046_",
  "_10047_",
  "_10048_",
  "_10049_",
  "_10050_",
  "_10051_",
  "_10055_",
  "_10056_",
  "_10057_",
  "_10058_",
  "_10059_",
  "_10060_",
  "_10061_",
  "_10062_",
  "_10063_",
  "_10094_",
  "_10095_",
  "_10096_",
  "_10097_",
  "_10098_",
  "_10099_",
  "_10101_",
  "_10104_",
  "_10106_",
  "_10107_",
  "_10108_",
  "_10109_",
  "_10110_",
  "_10111_",
  "_10112_",
  "_10113_",
  "_10115_",
  "_10116_",
  "_10117_",
  "_10118_",
  "_10119_",
  "_10120_",
  "_10122_",
  "_10123_",
  "_10124_",
  "_10125_",
  "_10126_",
  "_10127_",
  "_10128_",
  "_10131_",
  "_10132_",
  "_10133_",
  "_10134_",
  "_10135_",
  "_10136_",
  "_10138_",
  "_10139_",
  "_10140_",
  "_10141_",
  "_10142_",
  "_10143_",
  "_10144_",
  "_10145_",
  "_10146_",
  "_10147_",
  "_10148_",
  "_10149_",
  "_10150_",
  "_10151_",
  "_10152_",
  "_10153_",
  "_10155_",
  "_10156_",
  "_10157_",
  "_10158_",
  "_10159_",
  "_10160_",
  "_10162_",
  "_10938_",
  "_10941_",
  "_10942_",
  "_10943_",
  "_10950_",
  "_10951_",
  "_15760_",
  "_15844_",
  "_15847_",
  "load_slew12920",
  "load_slew13510",
  "load_slew13512",
  "rebuffer11106",
  "rebuffer11355",
  "rebuffer11532",
  "rebuffer11534",
  "rebuffer11535",
  "rebuffer11690",
  "rebuffer13893",
  "rebuffer14050",
  "rebuffer14051",
  "rebuffer14157",
  "rebuffer14158",
  "rebuffer14406",
  "rebuffer14409",
  "rebuffer14410",
  "rebuffer14411",
  "rebuffer16672",
  "rebuffer16727",
  "rebuffer16728",
  "rebuffer16745",
  "rebuffer16746",
  "rebuffer16901",
  "rebuffer16902",
  "rebuffer16903",
  "rebuffer16904",
  "rebuffer17084",
  "rebuffer17085",
  "rebuffer17086",
  "rebuffer17087",
  "rebuffer17088",
  "rebuffer17089",
  "rebuffer17090",
  "rebuffer17091",
  "rebuffer17092",
  "rebuffer3266",
  "rebuffer6216",
  "rebuffer6887",
  "rebuffer7476",
  "rebuffer7478",
  "rebuffer7604",
  "rebuffer7609",
  "rebuffer7615",
  "rebuffer7621",
  "rebuffer7625",
  "rebuffer7630",
  "rebuffer7644",
  "rebuffer7648",
  "rebuffer8599",
  "remap14534",
  "remap16993",
  "remap16994",
  "remap16995",
  "remap17003",
  "remap17004",
  "remap17012",
  "remap17013",
  "remap17014",
  "remap17015",
  "remap17016",
  "remap17018",
  "remap17019",
  "remap17020",
  "remap17021",
  "remap17022",
  "remap17023",
  "remap17024",
  "remap17025",
  "remap17026",
]
reason = "the ECO removes 158 cells of the replaced cones, and the new registers join the clock tree behind their own clock gate and leaf buffers"
