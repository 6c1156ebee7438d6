# bumps on M9, 50 um apart on each rail and fixed to the south-west corner
# in both revisions: VDD at x = 25 + 50i, y = 16.5 + 50j, VSS 25 um further
# in x and y; each feeds its rail's M9 strap at three points under the pad.
# Two more VDD bumps stand over the prefix partition's centre line at
# (350, 166.5) and (350, 216.5), 25 um from the VSS bumps of that column,
# each pad over both VDD straps beside the VSS strap at x = 350
[power]
sources.VDD = [
  ["M9", 25.0, 11.5], ["M9", 25.0, 16.5], ["M9", 25.0, 21.5], ["M9", 25.0, 61.5], ["M9", 25.0, 66.5], ["M9", 25.0, 71.5],
  ["M9", 25.0, 111.5], ["M9", 25.0, 116.5], ["M9", 25.0, 121.5], ["M9", 25.0, 161.5], ["M9", 25.0, 166.5], ["M9", 25.0, 171.5],
  ["M9", 25.0, 211.5], ["M9", 25.0, 216.5], ["M9", 25.0, 221.5], ["M9", 75.0, 11.5], ["M9", 75.0, 16.5], ["M9", 75.0, 21.5],
  ["M9", 75.0, 61.5], ["M9", 75.0, 66.5], ["M9", 75.0, 71.5], ["M9", 75.0, 111.5], ["M9", 75.0, 116.5], ["M9", 75.0, 121.5],
  ["M9", 75.0, 161.5], ["M9", 75.0, 166.5], ["M9", 75.0, 171.5], ["M9", 75.0, 211.5], ["M9", 75.0, 216.5], ["M9", 75.0, 221.5],
  ["M9", 125.0, 11.5], ["M9", 125.0, 16.5], ["M9", 125.0, 21.5], ["M9", 125.0, 61.5], ["M9", 125.0, 66.5], ["M9", 125.0, 71.5],
  ["M9", 125.0, 111.5], ["M9", 125.0, 116.5], ["M9", 125.0, 121.5], ["M9", 125.0, 161.5], ["M9", 125.0, 166.5], ["M9", 125.0, 171.5],
  ["M9", 125.0, 211.5], ["M9", 125.0, 216.5], ["M9", 125.0, 221.5], ["M9", 175.0, 11.5], ["M9", 175.0, 16.5], ["M9", 175.0, 21.5],
  ["M9", 175.0, 61.5], ["M9", 175.0, 66.5], ["M9", 175.0, 71.5], ["M9", 175.0, 111.5], ["M9", 175.0, 116.5], ["M9", 175.0, 121.5],
  ["M9", 175.0, 161.5], ["M9", 175.0, 166.5], ["M9", 175.0, 171.5], ["M9", 175.0, 211.5], ["M9", 175.0, 216.5], ["M9", 175.0, 221.5],
  ["M9", 225.0, 11.5], ["M9", 225.0, 16.5], ["M9", 225.0, 21.5], ["M9", 225.0, 61.5], ["M9", 225.0, 66.5], ["M9", 225.0, 71.5],
  ["M9", 225.0, 111.5], ["M9", 225.0, 116.5], ["M9", 225.0, 121.5], ["M9", 225.0, 161.5], ["M9", 225.0, 166.5], ["M9", 225.0, 171.5],
  ["M9", 225.0, 211.5], ["M9", 225.0, 216.5], ["M9", 225.0, 221.5], ["M9", 275.0, 11.5], ["M9", 275.0, 16.5], ["M9", 275.0, 21.5],
  ["M9", 275.0, 61.5], ["M9", 275.0, 66.5], ["M9", 275.0, 71.5], ["M9", 275.0, 111.5], ["M9", 275.0, 116.5], ["M9", 275.0, 121.5],
  ["M9", 275.0, 161.5], ["M9", 275.0, 166.5], ["M9", 275.0, 171.5], ["M9", 275.0, 211.5], ["M9", 275.0, 216.5], ["M9", 275.0, 221.5],
  ["M9", 325.0, 11.5], ["M9", 325.0, 16.5], ["M9", 325.0, 21.5], ["M9", 325.0, 61.5], ["M9", 325.0, 66.5], ["M9", 325.0, 71.5],
  ["M9", 325.0, 111.5], ["M9", 325.0, 116.5], ["M9", 325.0, 121.5], ["M9", 325.0, 161.5], ["M9", 325.0, 166.5], ["M9", 325.0, 171.5],
  ["M9", 325.0, 211.5], ["M9", 325.0, 216.5], ["M9", 325.0, 221.5], ["M9", 375.0, 11.5], ["M9", 375.0, 16.5], ["M9", 375.0, 21.5],
  ["M9", 375.0, 61.5], ["M9", 375.0, 66.5], ["M9", 375.0, 71.5], ["M9", 375.0, 111.5], ["M9", 375.0, 116.5], ["M9", 375.0, 121.5],
  ["M9", 375.0, 161.5], ["M9", 375.0, 166.5], ["M9", 375.0, 171.5], ["M9", 375.0, 211.5], ["M9", 375.0, 216.5], ["M9", 375.0, 221.5],
  ["M9", 425.0, 11.5], ["M9", 425.0, 16.5], ["M9", 425.0, 21.5], ["M9", 425.0, 61.5], ["M9", 425.0, 66.5], ["M9", 425.0, 71.5],
  ["M9", 425.0, 111.5], ["M9", 425.0, 116.5], ["M9", 425.0, 121.5], ["M9", 425.0, 161.5], ["M9", 425.0, 166.5], ["M9", 425.0, 171.5],
  ["M9", 425.0, 211.5], ["M9", 425.0, 216.5], ["M9", 425.0, 221.5], ["M9", 475.0, 11.5], ["M9", 475.0, 16.5], ["M9", 475.0, 21.5],
  ["M9", 475.0, 61.5], ["M9", 475.0, 66.5], ["M9", 475.0, 71.5], ["M9", 475.0, 111.5], ["M9", 475.0, 116.5], ["M9", 475.0, 121.5],
  ["M9", 475.0, 161.5], ["M9", 475.0, 166.5], ["M9", 475.0, 171.5], ["M9", 475.0, 211.5], ["M9", 475.0, 216.5], ["M9", 475.0, 221.5],
  ["M9", 525.0, 11.5], ["M9", 525.0, 16.5], ["M9", 525.0, 21.5], ["M9", 525.0, 61.5], ["M9", 525.0, 66.5], ["M9", 525.0, 71.5],
  ["M9", 525.0, 111.5], ["M9", 525.0, 116.5], ["M9", 525.0, 121.5], ["M9", 525.0, 161.5], ["M9", 525.0, 166.5], ["M9", 525.0, 171.5],
  ["M9", 525.0, 211.5], ["M9", 525.0, 216.5], ["M9", 525.0, 221.5], ["M9", 575.0, 11.5], ["M9", 575.0, 16.5], ["M9", 575.0, 21.5],
  ["M9", 575.0, 61.5], ["M9", 575.0, 66.5], ["M9", 575.0, 71.5], ["M9", 575.0, 111.5], ["M9", 575.0, 116.5], ["M9", 575.0, 121.5],
  ["M9", 575.0, 161.5], ["M9", 575.0, 166.5], ["M9", 575.0, 171.5], ["M9", 575.0, 211.5], ["M9", 575.0, 216.5], ["M9", 575.0, 221.5],
  ["M9", 625.0, 11.5], ["M9", 625.0, 16.5], ["M9", 625.0, 21.5], ["M9", 625.0, 61.5], ["M9", 625.0, 66.5], ["M9", 625.0, 71.5],
  ["M9", 625.0, 111.5], ["M9", 625.0, 116.5], ["M9", 625.0, 121.5], ["M9", 625.0, 161.5], ["M9", 625.0, 166.5], ["M9", 625.0, 171.5],
  ["M9", 625.0, 211.5], ["M9", 625.0, 216.5], ["M9", 625.0, 221.5], ["M9", 675.0, 11.5], ["M9", 675.0, 16.5], ["M9", 675.0, 21.5],
  ["M9", 675.0, 61.5], ["M9", 675.0, 66.5], ["M9", 675.0, 71.5], ["M9", 675.0, 111.5], ["M9", 675.0, 116.5], ["M9", 675.0, 121.5],
  ["M9", 675.0, 161.5], ["M9", 675.0, 166.5], ["M9", 675.0, 171.5], ["M9", 675.0, 211.5], ["M9", 675.0, 216.5], ["M9", 675.0, 221.5],
  ["M9", 345.0, 161.5], ["M9", 345.0, 166.5], ["M9", 345.0, 171.5], ["M9", 355.0, 161.5], ["M9", 355.0, 166.5], ["M9", 355.0, 171.5],
  ["M9", 345.0, 211.5], ["M9", 345.0, 216.5], ["M9", 345.0, 221.5], ["M9", 355.0, 211.5], ["M9", 355.0, 216.5], ["M9", 355.0, 221.5],
]
sources.VSS = [
  ["M9", 50.0, 36.5], ["M9", 50.0, 41.5], ["M9", 50.0, 46.5], ["M9", 50.0, 86.5], ["M9", 50.0, 91.5], ["M9", 50.0, 96.5],
  ["M9", 50.0, 136.5], ["M9", 50.0, 141.5], ["M9", 50.0, 146.5], ["M9", 50.0, 186.5], ["M9", 50.0, 191.5], ["M9", 50.0, 196.5],
  ["M9", 100.0, 36.5], ["M9", 100.0, 41.5], ["M9", 100.0, 46.5], ["M9", 100.0, 86.5], ["M9", 100.0, 91.5], ["M9", 100.0, 96.5],
  ["M9", 100.0, 136.5], ["M9", 100.0, 141.5], ["M9", 100.0, 146.5], ["M9", 100.0, 186.5], ["M9", 100.0, 191.5], ["M9", 100.0, 196.5],
  ["M9", 150.0, 36.5], ["M9", 150.0, 41.5], ["M9", 150.0, 46.5], ["M9", 150.0, 86.5], ["M9", 150.0, 91.5], ["M9", 150.0, 96.5],
  ["M9", 150.0, 136.5], ["M9", 150.0, 141.5], ["M9", 150.0, 146.5], ["M9", 150.0, 186.5], ["M9", 150.0, 191.5], ["M9", 150.0, 196.5],
  ["M9", 200.0, 36.5], ["M9", 200.0, 41.5], ["M9", 200.0, 46.5], ["M9", 200.0, 86.5], ["M9", 200.0, 91.5], ["M9", 200.0, 96.5],
  ["M9", 200.0, 136.5], ["M9", 200.0, 141.5], ["M9", 200.0, 146.5], ["M9", 200.0, 186.5], ["M9", 200.0, 191.5], ["M9", 200.0, 196.5],
  ["M9", 250.0, 36.5], ["M9", 250.0, 41.5], ["M9", 250.0, 46.5], ["M9", 250.0, 86.5], ["M9", 250.0, 91.5], ["M9", 250.0, 96.5],
  ["M9", 250.0, 136.5], ["M9", 250.0, 141.5], ["M9", 250.0, 146.5], ["M9", 250.0, 186.5], ["M9", 250.0, 191.5], ["M9", 250.0, 196.5],
  ["M9", 300.0, 36.5], ["M9", 300.0, 41.5], ["M9", 300.0, 46.5], ["M9", 300.0, 86.5], ["M9", 300.0, 91.5], ["M9", 300.0, 96.5],
  ["M9", 300.0, 136.5], ["M9", 300.0, 141.5], ["M9", 300.0, 146.5], ["M9", 300.0, 186.5], ["M9", 300.0, 191.5], ["M9", 300.0, 196.5],
  ["M9", 350.0, 36.5], ["M9", 350.0, 41.5], ["M9", 350.0, 46.5], ["M9", 350.0, 86.5], ["M9", 350.0, 91.5], ["M9", 350.0, 96.5],
  ["M9", 350.0, 136.5], ["M9", 350.0, 141.5], ["M9", 350.0, 146.5], ["M9", 350.0, 186.5], ["M9", 350.0, 191.5], ["M9", 350.0, 196.5],
  ["M9", 400.0, 36.5], ["M9", 400.0, 41.5], ["M9", 400.0, 46.5], ["M9", 400.0, 86.5], ["M9", 400.0, 91.5], ["M9", 400.0, 96.5],
  ["M9", 400.0, 136.5], ["M9", 400.0, 141.5], ["M9", 400.0, 146.5], ["M9", 400.0, 186.5], ["M9", 400.0, 191.5], ["M9", 400.0, 196.5],
  ["M9", 450.0, 36.5], ["M9", 450.0, 41.5], ["M9", 450.0, 46.5], ["M9", 450.0, 86.5], ["M9", 450.0, 91.5], ["M9", 450.0, 96.5],
  ["M9", 450.0, 136.5], ["M9", 450.0, 141.5], ["M9", 450.0, 146.5], ["M9", 450.0, 186.5], ["M9", 450.0, 191.5], ["M9", 450.0, 196.5],
  ["M9", 500.0, 36.5], ["M9", 500.0, 41.5], ["M9", 500.0, 46.5], ["M9", 500.0, 86.5], ["M9", 500.0, 91.5], ["M9", 500.0, 96.5],
  ["M9", 500.0, 136.5], ["M9", 500.0, 141.5], ["M9", 500.0, 146.5], ["M9", 500.0, 186.5], ["M9", 500.0, 191.5], ["M9", 500.0, 196.5],
  ["M9", 550.0, 36.5], ["M9", 550.0, 41.5], ["M9", 550.0, 46.5], ["M9", 550.0, 86.5], ["M9", 550.0, 91.5], ["M9", 550.0, 96.5],
  ["M9", 550.0, 136.5], ["M9", 550.0, 141.5], ["M9", 550.0, 146.5], ["M9", 550.0, 186.5], ["M9", 550.0, 191.5], ["M9", 550.0, 196.5],
  ["M9", 600.0, 36.5], ["M9", 600.0, 41.5], ["M9", 600.0, 46.5], ["M9", 600.0, 86.5], ["M9", 600.0, 91.5], ["M9", 600.0, 96.5],
  ["M9", 600.0, 136.5], ["M9", 600.0, 141.5], ["M9", 600.0, 146.5], ["M9", 600.0, 186.5], ["M9", 600.0, 191.5], ["M9", 600.0, 196.5],
  ["M9", 650.0, 36.5], ["M9", 650.0, 41.5], ["M9", 650.0, 46.5], ["M9", 650.0, 86.5], ["M9", 650.0, 91.5], ["M9", 650.0, 96.5],
  ["M9", 650.0, 136.5], ["M9", 650.0, 141.5], ["M9", 650.0, 146.5], ["M9", 650.0, 186.5], ["M9", 650.0, 191.5], ["M9", 650.0, 196.5],
]
