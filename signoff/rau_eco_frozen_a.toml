# written by eco/frozen_list.py from the cell record of the ECO on revision A
[frozen]
start = "build/base/tree/build/rau/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_tile.tile_cycles*",
  "u_ahb.cycles_value*",
  "u_ahb.phase_cycles*",
  "u_tile.u_count_cg.*",
  "u_ahb.u_fabric_sample.*",
  "clkbuf_eco_*",
  "_10031_",
  "_10036_",
  "_10039_",
  "_10040_",
  "_10047_",
  "_10051_",
  "_10055_",
  "_10056_",
  "_10058_",
  "_10059_",
  "_10060_",
  "_10061_",
  "_10062_",
  "_10063_",
  "_10094_",
  "_10095_",
  "_10096_",
  "_10098_",
  "_10099_",
  "_10101_",
  "_10102_",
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
  "_10139_",
  "_10140_",
  "_10141_",
  "_10142_",
  "_10143_",
  "_10144_",
  "_10147_",
  "_10148_",
  "_10149_",
  "_10150_",
  "_10151_",
  "_10152_",
  "_10155_",
  "_10156_",
  "_10157_",
  "_10158_",
  "_10159_",
  "_10160_",
  "_10938_",
  "_10941_",
  "_10942_",
  "_10943_",
  "_10950_",
  "_10951_",
  "_15760_",
  "_15844_",
  "_15847_",
  "load_slew11649",
  "load_slew11650",
  "load_slew12779",
  "load_slew12780",
  "rebuffer10938",
  "rebuffer10939",
  "rebuffer10946",
  "rebuffer11075",
  "rebuffer11119",
  "rebuffer11162",
  "rebuffer11167",
  "rebuffer11171",
  "rebuffer15883",
  "rebuffer15936",
  "rebuffer15938",
  "rebuffer16056",
  "rebuffer16057",
  "rebuffer16058",
  "rebuffer16059",
  "rebuffer16060",
  "rebuffer16069",
  "rebuffer16070",
  "rebuffer16071",
  "rebuffer16072",
  "rebuffer16908",
  "rebuffer17361",
  "rebuffer17362",
  "rebuffer17424",
  "rebuffer17425",
  "rebuffer17426",
  "rebuffer17427",
  "rebuffer17743",
  "rebuffer17744",
  "rebuffer17745",
  "rebuffer17746",
  "rebuffer17747",
  "rebuffer17760",
  "rebuffer17761",
  "rebuffer17762",
  "rebuffer17763",
  "rebuffer17775",
  "rebuffer17776",
  "rebuffer3239",
  "rebuffer6270",
  "rebuffer7632",
  "rebuffer7636",
  "remap14005",
  "remap14006",
  "remap14044",
  "remap14062",
  "remap14089",
  "remap14090",
  "remap14096",
  "remap14102",
  "remap14112",
  "remap14113",
  "remap14114",
  "remap14115",
  "remap14117",
  "remap14126",
  "remap14135",
  "remap14136",
  "remap14143",
  "remap14146",
  "remap17169",
  "remap17173",
  "remap17174",
  "remap17175",
  "remap17176",
  "remap17191",
  "remap17192",
  "remap17193",
  "remap17194",
  "remap17195",
  "remap17201",
  "remap17202",
  "remap17203",
  "remap17204",
  "remap17210",
  "remap17211",
  "remap17212",
  "remap17213",
  "remap17214",
  "remap17215",
  "remap17216",
  "remap17230",
  "remap17231",
  "remap17232",
  "remap17233",
  "remap17234",
  "remap17235",
  "remap17236",
  "remap17237",
  "remap17238",
  "remap17239",
  "remap17240",
  "remap17241",
  "remap17251",
  "remap17255",
  "remap17258",
]
reason = "the ECO removes 174 cells of the replaced cones, and the new registers join the clock tree behind their own clock gate and leaf buffers"
