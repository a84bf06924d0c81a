include = "signoff/compositor.limits.toml"
design = "designs/compositor.json"

[files]
synth = "build/compositor/1_synth.v"
def = "build/compositor/final.def"
gds = "build/compositor/final.gds"

# The top joins the partition where its horizontal TopMetal2 straps (pitch 100 um, VDD 25 um
# and VSS 45 um above the partition's origin) cross the partition's TopMetal1 supply pins, so
# each pin is fed at those crossings and not along its whole length.
[power]
sources.VDD = [
    ["TopMetal1", 32.8, 25.0], ["TopMetal1", 32.8, 125.0], ["TopMetal1", 32.8, 225.0], ["TopMetal1", 32.8, 325.0], ["TopMetal1", 32.8, 425.0], ["TopMetal1", 32.8, 525.0], ["TopMetal1", 32.8, 625.0], ["TopMetal1", 32.8, 725.0], ["TopMetal1", 32.8, 825.0], ["TopMetal1", 32.8, 925.0], ["TopMetal1", 32.8, 1025.0], ["TopMetal1", 32.8, 1125.0], ["TopMetal1", 32.8, 1225.0], ["TopMetal1", 32.8, 1325.0], ["TopMetal1", 32.8, 1425.0], ["TopMetal1", 32.8, 1525.0],
    ["TopMetal1", 72.8, 25.0], ["TopMetal1", 72.8, 125.0], ["TopMetal1", 72.8, 225.0], ["TopMetal1", 72.8, 325.0], ["TopMetal1", 72.8, 425.0], ["TopMetal1", 72.8, 525.0], ["TopMetal1", 72.8, 625.0], ["TopMetal1", 72.8, 725.0], ["TopMetal1", 72.8, 825.0], ["TopMetal1", 72.8, 925.0], ["TopMetal1", 72.8, 1025.0], ["TopMetal1", 72.8, 1125.0], ["TopMetal1", 72.8, 1225.0], ["TopMetal1", 72.8, 1325.0], ["TopMetal1", 72.8, 1425.0], ["TopMetal1", 72.8, 1525.0],
    ["TopMetal1", 112.8, 25.0], ["TopMetal1", 112.8, 125.0], ["TopMetal1", 112.8, 225.0], ["TopMetal1", 112.8, 325.0], ["TopMetal1", 112.8, 425.0], ["TopMetal1", 112.8, 525.0], ["TopMetal1", 112.8, 625.0], ["TopMetal1", 112.8, 725.0], ["TopMetal1", 112.8, 825.0], ["TopMetal1", 112.8, 925.0], ["TopMetal1", 112.8, 1025.0], ["TopMetal1", 112.8, 1125.0], ["TopMetal1", 112.8, 1225.0], ["TopMetal1", 112.8, 1325.0], ["TopMetal1", 112.8, 1425.0], ["TopMetal1", 112.8, 1525.0],
    ["TopMetal1", 152.8, 25.0], ["TopMetal1", 152.8, 125.0], ["TopMetal1", 152.8, 225.0], ["TopMetal1", 152.8, 325.0], ["TopMetal1", 152.8, 425.0], ["TopMetal1", 152.8, 525.0], ["TopMetal1", 152.8, 625.0], ["TopMetal1", 152.8, 725.0], ["TopMetal1", 152.8, 825.0], ["TopMetal1", 152.8, 925.0], ["TopMetal1", 152.8, 1025.0], ["TopMetal1", 152.8, 1125.0], ["TopMetal1", 152.8, 1225.0], ["TopMetal1", 152.8, 1325.0], ["TopMetal1", 152.8, 1425.0], ["TopMetal1", 152.8, 1525.0],
    ["TopMetal1", 192.8, 25.0], ["TopMetal1", 192.8, 125.0], ["TopMetal1", 192.8, 225.0], ["TopMetal1", 192.8, 325.0], ["TopMetal1", 192.8, 425.0], ["TopMetal1", 192.8, 525.0], ["TopMetal1", 192.8, 625.0], ["TopMetal1", 192.8, 725.0], ["TopMetal1", 192.8, 825.0], ["TopMetal1", 192.8, 925.0], ["TopMetal1", 192.8, 1025.0], ["TopMetal1", 192.8, 1125.0], ["TopMetal1", 192.8, 1225.0], ["TopMetal1", 192.8, 1325.0], ["TopMetal1", 192.8, 1425.0], ["TopMetal1", 192.8, 1525.0],
    ["TopMetal1", 232.8, 25.0], ["TopMetal1", 232.8, 125.0], ["TopMetal1", 232.8, 225.0], ["TopMetal1", 232.8, 325.0], ["TopMetal1", 232.8, 425.0], ["TopMetal1", 232.8, 525.0], ["TopMetal1", 232.8, 625.0], ["TopMetal1", 232.8, 725.0], ["TopMetal1", 232.8, 825.0], ["TopMetal1", 232.8, 925.0], ["TopMetal1", 232.8, 1025.0], ["TopMetal1", 232.8, 1125.0], ["TopMetal1", 232.8, 1225.0], ["TopMetal1", 232.8, 1325.0], ["TopMetal1", 232.8, 1425.0], ["TopMetal1", 232.8, 1525.0],
    ["TopMetal1", 272.8, 25.0], ["TopMetal1", 272.8, 125.0], ["TopMetal1", 272.8, 225.0], ["TopMetal1", 272.8, 325.0], ["TopMetal1", 272.8, 425.0], ["TopMetal1", 272.8, 525.0], ["TopMetal1", 272.8, 625.0], ["TopMetal1", 272.8, 725.0], ["TopMetal1", 272.8, 825.0], ["TopMetal1", 272.8, 925.0], ["TopMetal1", 272.8, 1025.0], ["TopMetal1", 272.8, 1125.0], ["TopMetal1", 272.8, 1225.0], ["TopMetal1", 272.8, 1325.0], ["TopMetal1", 272.8, 1425.0], ["TopMetal1", 272.8, 1525.0],
    ["TopMetal1", 312.8, 25.0], ["TopMetal1", 312.8, 125.0], ["TopMetal1", 312.8, 225.0], ["TopMetal1", 312.8, 325.0], ["TopMetal1", 312.8, 425.0], ["TopMetal1", 312.8, 525.0], ["TopMetal1", 312.8, 625.0], ["TopMetal1", 312.8, 725.0], ["TopMetal1", 312.8, 825.0], ["TopMetal1", 312.8, 925.0], ["TopMetal1", 312.8, 1025.0], ["TopMetal1", 312.8, 1125.0], ["TopMetal1", 312.8, 1225.0], ["TopMetal1", 312.8, 1325.0], ["TopMetal1", 312.8, 1425.0], ["TopMetal1", 312.8, 1525.0],
    ["TopMetal1", 352.8, 25.0], ["TopMetal1", 352.8, 125.0], ["TopMetal1", 352.8, 225.0], ["TopMetal1", 352.8, 325.0], ["TopMetal1", 352.8, 425.0], ["TopMetal1", 352.8, 525.0], ["TopMetal1", 352.8, 625.0], ["TopMetal1", 352.8, 725.0], ["TopMetal1", 352.8, 825.0], ["TopMetal1", 352.8, 925.0], ["TopMetal1", 352.8, 1025.0], ["TopMetal1", 352.8, 1125.0], ["TopMetal1", 352.8, 1225.0], ["TopMetal1", 352.8, 1325.0], ["TopMetal1", 352.8, 1425.0], ["TopMetal1", 352.8, 1525.0],
    ["TopMetal1", 392.8, 25.0], ["TopMetal1", 392.8, 125.0], ["TopMetal1", 392.8, 225.0], ["TopMetal1", 392.8, 325.0], ["TopMetal1", 392.8, 425.0], ["TopMetal1", 392.8, 525.0], ["TopMetal1", 392.8, 625.0], ["TopMetal1", 392.8, 725.0], ["TopMetal1", 392.8, 825.0], ["TopMetal1", 392.8, 925.0], ["TopMetal1", 392.8, 1025.0], ["TopMetal1", 392.8, 1125.0], ["TopMetal1", 392.8, 1225.0], ["TopMetal1", 392.8, 1325.0], ["TopMetal1", 392.8, 1425.0], ["TopMetal1", 392.8, 1525.0],
    ["TopMetal1", 432.8, 25.0], ["TopMetal1", 432.8, 125.0], ["TopMetal1", 432.8, 225.0], ["TopMetal1", 432.8, 325.0], ["TopMetal1", 432.8, 425.0], ["TopMetal1", 432.8, 525.0], ["TopMetal1", 432.8, 625.0], ["TopMetal1", 432.8, 725.0], ["TopMetal1", 432.8, 825.0], ["TopMetal1", 432.8, 925.0], ["TopMetal1", 432.8, 1025.0], ["TopMetal1", 432.8, 1125.0], ["TopMetal1", 432.8, 1225.0], ["TopMetal1", 432.8, 1325.0], ["TopMetal1", 432.8, 1425.0], ["TopMetal1", 432.8, 1525.0],
    ["TopMetal1", 472.8, 25.0], ["TopMetal1", 472.8, 125.0], ["TopMetal1", 472.8, 225.0], ["TopMetal1", 472.8, 325.0], ["TopMetal1", 472.8, 425.0], ["TopMetal1", 472.8, 525.0], ["TopMetal1", 472.8, 625.0], ["TopMetal1", 472.8, 725.0], ["TopMetal1", 472.8, 825.0], ["TopMetal1", 472.8, 925.0], ["TopMetal1", 472.8, 1025.0], ["TopMetal1", 472.8, 1125.0], ["TopMetal1", 472.8, 1225.0], ["TopMetal1", 472.8, 1325.0], ["TopMetal1", 472.8, 1425.0], ["TopMetal1", 472.8, 1525.0],
    ["TopMetal1", 512.8, 25.0], ["TopMetal1", 512.8, 125.0], ["TopMetal1", 512.8, 225.0], ["TopMetal1", 512.8, 325.0], ["TopMetal1", 512.8, 425.0], ["TopMetal1", 512.8, 525.0], ["TopMetal1", 512.8, 625.0], ["TopMetal1", 512.8, 725.0], ["TopMetal1", 512.8, 825.0], ["TopMetal1", 512.8, 925.0], ["TopMetal1", 512.8, 1025.0], ["TopMetal1", 512.8, 1125.0], ["TopMetal1", 512.8, 1225.0], ["TopMetal1", 512.8, 1325.0], ["TopMetal1", 512.8, 1425.0], ["TopMetal1", 512.8, 1525.0],
    ["TopMetal1", 552.8, 25.0], ["TopMetal1", 552.8, 125.0], ["TopMetal1", 552.8, 225.0], ["TopMetal1", 552.8, 325.0], ["TopMetal1", 552.8, 425.0], ["TopMetal1", 552.8, 525.0], ["TopMetal1", 552.8, 625.0], ["TopMetal1", 552.8, 725.0], ["TopMetal1", 552.8, 825.0], ["TopMetal1", 552.8, 925.0], ["TopMetal1", 552.8, 1025.0], ["TopMetal1", 552.8, 1125.0], ["TopMetal1", 552.8, 1225.0], ["TopMetal1", 552.8, 1325.0], ["TopMetal1", 552.8, 1425.0], ["TopMetal1", 552.8, 1525.0],
    ["TopMetal1", 592.8, 25.0], ["TopMetal1", 592.8, 125.0], ["TopMetal1", 592.8, 225.0], ["TopMetal1", 592.8, 325.0], ["TopMetal1", 592.8, 425.0], ["TopMetal1", 592.8, 525.0], ["TopMetal1", 592.8, 625.0], ["TopMetal1", 592.8, 725.0], ["TopMetal1", 592.8, 825.0], ["TopMetal1", 592.8, 925.0], ["TopMetal1", 592.8, 1025.0], ["TopMetal1", 592.8, 1125.0], ["TopMetal1", 592.8, 1225.0], ["TopMetal1", 592.8, 1325.0], ["TopMetal1", 592.8, 1425.0], ["TopMetal1", 592.8, 1525.0],
    ["TopMetal1", 632.8, 25.0], ["TopMetal1", 632.8, 125.0], ["TopMetal1", 632.8, 225.0], ["TopMetal1", 632.8, 325.0], ["TopMetal1", 632.8, 425.0], ["TopMetal1", 632.8, 525.0], ["TopMetal1", 632.8, 625.0], ["TopMetal1", 632.8, 725.0], ["TopMetal1", 632.8, 825.0], ["TopMetal1", 632.8, 925.0], ["TopMetal1", 632.8, 1025.0], ["TopMetal1", 632.8, 1125.0], ["TopMetal1", 632.8, 1225.0], ["TopMetal1", 632.8, 1325.0], ["TopMetal1", 632.8, 1425.0], ["TopMetal1", 632.8, 1525.0],
    ["TopMetal1", 672.8, 25.0], ["TopMetal1", 672.8, 125.0], ["TopMetal1", 672.8, 225.0], ["TopMetal1", 672.8, 325.0], ["TopMetal1", 672.8, 425.0], ["TopMetal1", 672.8, 525.0], ["TopMetal1", 672.8, 625.0], ["TopMetal1", 672.8, 725.0], ["TopMetal1", 672.8, 825.0], ["TopMetal1", 672.8, 925.0], ["TopMetal1", 672.8, 1025.0], ["TopMetal1", 672.8, 1125.0], ["TopMetal1", 672.8, 1225.0], ["TopMetal1", 672.8, 1325.0], ["TopMetal1", 672.8, 1425.0], ["TopMetal1", 672.8, 1525.0],
    ["TopMetal1", 712.8, 25.0], ["TopMetal1", 712.8, 125.0], ["TopMetal1", 712.8, 225.0], ["TopMetal1", 712.8, 325.0], ["TopMetal1", 712.8, 425.0], ["TopMetal1", 712.8, 525.0], ["TopMetal1", 712.8, 625.0], ["TopMetal1", 712.8, 725.0], ["TopMetal1", 712.8, 825.0], ["TopMetal1", 712.8, 925.0], ["TopMetal1", 712.8, 1025.0], ["TopMetal1", 712.8, 1125.0], ["TopMetal1", 712.8, 1225.0], ["TopMetal1", 712.8, 1325.0], ["TopMetal1", 712.8, 1425.0], ["TopMetal1", 712.8, 1525.0],
    ["TopMetal1", 752.8, 25.0], ["TopMetal1", 752.8, 125.0], ["TopMetal1", 752.8, 225.0], ["TopMetal1", 752.8, 325.0], ["TopMetal1", 752.8, 425.0], ["TopMetal1", 752.8, 525.0], ["TopMetal1", 752.8, 625.0], ["TopMetal1", 752.8, 725.0], ["TopMetal1", 752.8, 825.0], ["TopMetal1", 752.8, 925.0], ["TopMetal1", 752.8, 1025.0], ["TopMetal1", 752.8, 1125.0], ["TopMetal1", 752.8, 1225.0], ["TopMetal1", 752.8, 1325.0], ["TopMetal1", 752.8, 1425.0], ["TopMetal1", 752.8, 1525.0],
    ["TopMetal1", 792.8, 25.0], ["TopMetal1", 792.8, 125.0], ["TopMetal1", 792.8, 225.0], ["TopMetal1", 792.8, 325.0], ["TopMetal1", 792.8, 425.0], ["TopMetal1", 792.8, 525.0], ["TopMetal1", 792.8, 625.0], ["TopMetal1", 792.8, 725.0], ["TopMetal1", 792.8, 825.0], ["TopMetal1", 792.8, 925.0], ["TopMetal1", 792.8, 1025.0], ["TopMetal1", 792.8, 1125.0], ["TopMetal1", 792.8, 1225.0], ["TopMetal1", 792.8, 1325.0], ["TopMetal1", 792.8, 1425.0], ["TopMetal1", 792.8, 1525.0],
    ["TopMetal1", 832.8, 25.0], ["TopMetal1", 832.8, 125.0], ["TopMetal1", 832.8, 225.0], ["TopMetal1", 832.8, 325.0], ["TopMetal1", 832.8, 425.0], ["TopMetal1", 832.8, 525.0], ["TopMetal1", 832.8, 625.0], ["TopMetal1", 832.8, 725.0], ["TopMetal1", 832.8, 825.0], ["TopMetal1", 832.8, 925.0], ["TopMetal1", 832.8, 1025.0], ["TopMetal1", 832.8, 1125.0], ["TopMetal1", 832.8, 1225.0], ["TopMetal1", 832.8, 1325.0], ["TopMetal1", 832.8, 1425.0], ["TopMetal1", 832.8, 1525.0],
    ["TopMetal1", 872.8, 25.0], ["TopMetal1", 872.8, 125.0], ["TopMetal1", 872.8, 225.0], ["TopMetal1", 872.8, 325.0], ["TopMetal1", 872.8, 425.0], ["TopMetal1", 872.8, 525.0], ["TopMetal1", 872.8, 625.0], ["TopMetal1", 872.8, 725.0], ["TopMetal1", 872.8, 825.0], ["TopMetal1", 872.8, 925.0], ["TopMetal1", 872.8, 1025.0], ["TopMetal1", 872.8, 1125.0], ["TopMetal1", 872.8, 1225.0], ["TopMetal1", 872.8, 1325.0], ["TopMetal1", 872.8, 1425.0], ["TopMetal1", 872.8, 1525.0],
    ["TopMetal1", 912.8, 25.0], ["TopMetal1", 912.8, 125.0], ["TopMetal1", 912.8, 225.0], ["TopMetal1", 912.8, 325.0], ["TopMetal1", 912.8, 425.0], ["TopMetal1", 912.8, 525.0], ["TopMetal1", 912.8, 625.0], ["TopMetal1", 912.8, 725.0], ["TopMetal1", 912.8, 825.0], ["TopMetal1", 912.8, 925.0], ["TopMetal1", 912.8, 1025.0], ["TopMetal1", 912.8, 1125.0], ["TopMetal1", 912.8, 1225.0], ["TopMetal1", 912.8, 1325.0], ["TopMetal1", 912.8, 1425.0], ["TopMetal1", 912.8, 1525.0],
    ["TopMetal1", 952.8, 25.0], ["TopMetal1", 952.8, 125.0], ["TopMetal1", 952.8, 225.0], ["TopMetal1", 952.8, 325.0], ["TopMetal1", 952.8, 425.0], ["TopMetal1", 952.8, 525.0], ["TopMetal1", 952.8, 625.0], ["TopMetal1", 952.8, 725.0], ["TopMetal1", 952.8, 825.0], ["TopMetal1", 952.8, 925.0], ["TopMetal1", 952.8, 1025.0], ["TopMetal1", 952.8, 1125.0], ["TopMetal1", 952.8, 1225.0], ["TopMetal1", 952.8, 1325.0], ["TopMetal1", 952.8, 1425.0], ["TopMetal1", 952.8, 1525.0],
    ["TopMetal1", 992.8, 25.0], ["TopMetal1", 992.8, 125.0], ["TopMetal1", 992.8, 225.0], ["TopMetal1", 992.8, 325.0], ["TopMetal1", 992.8, 425.0], ["TopMetal1", 992.8, 525.0], ["TopMetal1", 992.8, 625.0], ["TopMetal1", 992.8, 725.0], ["TopMetal1", 992.8, 825.0], ["TopMetal1", 992.8, 925.0], ["TopMetal1", 992.8, 1025.0], ["TopMetal1", 992.8, 1125.0], ["TopMetal1", 992.8, 1225.0], ["TopMetal1", 992.8, 1325.0], ["TopMetal1", 992.8, 1425.0], ["TopMetal1", 992.8, 1525.0],
    ["TopMetal1", 1032.8, 25.0], ["TopMetal1", 1032.8, 125.0], ["TopMetal1", 1032.8, 225.0], ["TopMetal1", 1032.8, 325.0], ["TopMetal1", 1032.8, 425.0], ["TopMetal1", 1032.8, 525.0], ["TopMetal1", 1032.8, 625.0], ["TopMetal1", 1032.8, 725.0], ["TopMetal1", 1032.8, 825.0], ["TopMetal1", 1032.8, 925.0], ["TopMetal1", 1032.8, 1025.0], ["TopMetal1", 1032.8, 1125.0], ["TopMetal1", 1032.8, 1225.0], ["TopMetal1", 1032.8, 1325.0], ["TopMetal1", 1032.8, 1425.0], ["TopMetal1", 1032.8, 1525.0],
]
sources.VSS = [
    ["TopMetal1", 24.8, 45.0], ["TopMetal1", 24.8, 145.0], ["TopMetal1", 24.8, 245.0], ["TopMetal1", 24.8, 345.0], ["TopMetal1", 24.8, 445.0], ["TopMetal1", 24.8, 545.0], ["TopMetal1", 24.8, 645.0], ["TopMetal1", 24.8, 745.0], ["TopMetal1", 24.8, 845.0], ["TopMetal1", 24.8, 945.0], ["TopMetal1", 24.8, 1045.0], ["TopMetal1", 24.8, 1145.0], ["TopMetal1", 24.8, 1245.0], ["TopMetal1", 24.8, 1345.0], ["TopMetal1", 24.8, 1445.0], ["TopMetal1", 24.8, 1545.0],
    ["TopMetal1", 64.8, 45.0], ["TopMetal1", 64.8, 145.0], ["TopMetal1", 64.8, 245.0], ["TopMetal1", 64.8, 345.0], ["TopMetal1", 64.8, 445.0], ["TopMetal1", 64.8, 545.0], ["TopMetal1", 64.8, 645.0], ["TopMetal1", 64.8, 745.0], ["TopMetal1", 64.8, 845.0], ["TopMetal1", 64.8, 945.0], ["TopMetal1", 64.8, 1045.0], ["TopMetal1", 64.8, 1145.0], ["TopMetal1", 64.8, 1245.0], ["TopMetal1", 64.8, 1345.0], ["TopMetal1", 64.8, 1445.0], ["TopMetal1", 64.8, 1545.0],
    ["TopMetal1", 104.8, 45.0], ["TopMetal1", 104.8, 145.0], ["TopMetal1", 104.8, 245.0], ["TopMetal1", 104.8, 345.0], ["TopMetal1", 104.8, 445.0], ["TopMetal1", 104.8, 545.0], ["TopMetal1", 104.8, 645.0], ["TopMetal1", 104.8, 745.0], ["TopMetal1", 104.8, 845.0], ["TopMetal1", 104.8, 945.0], ["TopMetal1", 104.8, 1045.0], ["TopMetal1", 104.8, 1145.0], ["TopMetal1", 104.8, 1245.0], ["TopMetal1", 104.8, 1345.0], ["TopMetal1", 104.8, 1445.0], ["TopMetal1", 104.8, 1545.0],
    ["TopMetal1", 144.8, 45.0], ["TopMetal1", 144.8, 145.0], ["TopMetal1", 144.8, 245.0], ["TopMetal1", 144.8, 345.0], ["TopMetal1", 144.8, 445.0], ["TopMetal1", 144.8, 545.0], ["TopMetal1", 144.8, 645.0], ["TopMetal1", 144.8, 745.0], ["TopMetal1", 144.8, 845.0], ["TopMetal1", 144.8, 945.0], ["TopMetal1", 144.8, 1045.0], ["TopMetal1", 144.8, 1145.0], ["TopMetal1", 144.8, 1245.0], ["TopMetal1", 144.8, 1345.0], ["TopMetal1", 144.8, 1445.0], ["TopMetal1", 144.8, 1545.0],
    ["TopMetal1", 184.8, 45.0], ["TopMetal1", 184.8, 145.0], ["TopMetal1", 184.8, 245.0], ["TopMetal1", 184.8, 345.0], ["TopMetal1", 184.8, 445.0], ["TopMetal1", 184.8, 545.0], ["TopMetal1", 184.8, 645.0], ["TopMetal1", 184.8, 745.0], ["TopMetal1", 184.8, 845.0], ["TopMetal1", 184.8, 945.0], ["TopMetal1", 184.8, 1045.0], ["TopMetal1", 184.8, 1145.0], ["TopMetal1", 184.8, 1245.0], ["TopMetal1", 184.8, 1345.0], ["TopMetal1", 184.8, 1445.0], ["TopMetal1", 184.8, 1545.0],
    ["TopMetal1", 224.8, 45.0], ["TopMetal1", 224.8, 145.0], ["TopMetal1", 224.8, 245.0], ["TopMetal1", 224.8, 345.0], ["TopMetal1", 224.8, 445.0], ["TopMetal1", 224.8, 545.0], ["TopMetal1", 224.8, 645.0], ["TopMetal1", 224.8, 745.0], ["TopMetal1", 224.8, 845.0], ["TopMetal1", 224.8, 945.0], ["TopMetal1", 224.8, 1045.0], ["TopMetal1", 224.8, 1145.0], ["TopMetal1", 224.8, 1245.0], ["TopMetal1", 224.8, 1345.0], ["TopMetal1", 224.8, 1445.0], ["TopMetal1", 224.8, 1545.0],
    ["TopMetal1", 264.8, 45.0], ["TopMetal1", 264.8, 145.0], ["TopMetal1", 264.8, 245.0], ["TopMetal1", 264.8, 345.0], ["TopMetal1", 264.8, 445.0], ["TopMetal1", 264.8, 545.0], ["TopMetal1", 264.8, 645.0], ["TopMetal1", 264.8, 745.0], ["TopMetal1", 264.8, 845.0], ["TopMetal1", 264.8, 945.0], ["TopMetal1", 264.8, 1045.0], ["TopMetal1", 264.8, 1145.0], ["TopMetal1", 264.8, 1245.0], ["TopMetal1", 264.8, 1345.0], ["TopMetal1", 264.8, 1445.0], ["TopMetal1", 264.8, 1545.0],
    ["TopMetal1", 304.8, 45.0], ["TopMetal1", 304.8, 145.0], ["TopMetal1", 304.8, 245.0], ["TopMetal1", 304.8, 345.0], ["TopMetal1", 304.8, 445.0], ["TopMetal1", 304.8, 545.0], ["TopMetal1", 304.8, 645.0], ["TopMetal1", 304.8, 745.0], ["TopMetal1", 304.8, 845.0], ["TopMetal1", 304.8, 945.0], ["TopMetal1", 304.8, 1045.0], ["TopMetal1", 304.8, 1145.0], ["TopMetal1", 304.8, 1245.0], ["TopMetal1", 304.8, 1345.0], ["TopMetal1", 304.8, 1445.0], ["TopMetal1", 304.8, 1545.0],
    ["TopMetal1", 344.8, 45.0], ["TopMetal1", 344.8, 145.0], ["TopMetal1", 344.8, 245.0], ["TopMetal1", 344.8, 345.0], ["TopMetal1", 344.8, 445.0], ["TopMetal1", 344.8, 545.0], ["TopMetal1", 344.8, 645.0], ["TopMetal1", 344.8, 745.0], ["TopMetal1", 344.8, 845.0], ["TopMetal1", 344.8, 945.0], ["TopMetal1", 344.8, 1045.0], ["TopMetal1", 344.8, 1145.0], ["TopMetal1", 344.8, 1245.0], ["TopMetal1", 344.8, 1345.0], ["TopMetal1", 344.8, 1445.0], ["TopMetal1", 344.8, 1545.0],
    ["TopMetal1", 384.8, 45.0], ["TopMetal1", 384.8, 145.0], ["TopMetal1", 384.8, 245.0], ["TopMetal1", 384.8, 345.0], ["TopMetal1", 384.8, 445.0], ["TopMetal1", 384.8, 545.0], ["TopMetal1", 384.8, 645.0], ["TopMetal1", 384.8, 745.0], ["TopMetal1", 384.8, 845.0], ["TopMetal1", 384.8, 945.0], ["TopMetal1", 384.8, 1045.0], ["TopMetal1", 384.8, 1145.0], ["TopMetal1", 384.8, 1245.0], ["TopMetal1", 384.8, 1345.0], ["TopMetal1", 384.8, 1445.0], ["TopMetal1", 384.8, 1545.0],
    ["TopMetal1", 424.8, 45.0], ["TopMetal1", 424.8, 145.0], ["TopMetal1", 424.8, 245.0], ["TopMetal1", 424.8, 345.0], ["TopMetal1", 424.8, 445.0], ["TopMetal1", 424.8, 545.0], ["TopMetal1", 424.8, 645.0], ["TopMetal1", 424.8, 745.0], ["TopMetal1", 424.8, 845.0], ["TopMetal1", 424.8, 945.0], ["TopMetal1", 424.8, 1045.0], ["TopMetal1", 424.8, 1145.0], ["TopMetal1", 424.8, 1245.0], ["TopMetal1", 424.8, 1345.0], ["TopMetal1", 424.8, 1445.0], ["TopMetal1", 424.8, 1545.0],
    ["TopMetal1", 464.8, 45.0], ["TopMetal1", 464.8, 145.0], ["TopMetal1", 464.8, 245.0], ["TopMetal1", 464.8, 345.0], ["TopMetal1", 464.8, 445.0], ["TopMetal1", 464.8, 545.0], ["TopMetal1", 464.8, 645.0], ["TopMetal1", 464.8, 745.0], ["TopMetal1", 464.8, 845.0], ["TopMetal1", 464.8, 945.0], ["TopMetal1", 464.8, 1045.0], ["TopMetal1", 464.8, 1145.0], ["TopMetal1", 464.8, 1245.0], ["TopMetal1", 464.8, 1345.0], ["TopMetal1", 464.8, 1445.0], ["TopMetal1", 464.8, 1545.0],
    ["TopMetal1", 504.8, 45.0], ["TopMetal1", 504.8, 145.0], ["TopMetal1", 504.8, 245.0], ["TopMetal1", 504.8, 345.0], ["TopMetal1", 504.8, 445.0], ["TopMetal1", 504.8, 545.0], ["TopMetal1", 504.8, 645.0], ["TopMetal1", 504.8, 745.0], ["TopMetal1", 504.8, 845.0], ["TopMetal1", 504.8, 945.0], ["TopMetal1", 504.8, 1045.0], ["TopMetal1", 504.8, 1145.0], ["TopMetal1", 504.8, 1245.0], ["TopMetal1", 504.8, 1345.0], ["TopMetal1", 504.8, 1445.0], ["TopMetal1", 504.8, 1545.0],
    ["TopMetal1", 544.8, 45.0], ["TopMetal1", 544.8, 145.0], ["TopMetal1", 544.8, 245.0], ["TopMetal1", 544.8, 345.0], ["TopMetal1", 544.8, 445.0], ["TopMetal1", 544.8, 545.0], ["TopMetal1", 544.8, 645.0], ["TopMetal1", 544.8, 745.0], ["TopMetal1", 544.8, 845.0], ["TopMetal1", 544.8, 945.0], ["TopMetal1", 544.8, 1045.0], ["TopMetal1", 544.8, 1145.0], ["TopMetal1", 544.8, 1245.0], ["TopMetal1", 544.8, 1345.0], ["TopMetal1", 544.8, 1445.0], ["TopMetal1", 544.8, 1545.0],
    ["TopMetal1", 584.8, 45.0], ["TopMetal1", 584.8, 145.0], ["TopMetal1", 584.8, 245.0], ["TopMetal1", 584.8, 345.0], ["TopMetal1", 584.8, 445.0], ["TopMetal1", 584.8, 545.0], ["TopMetal1", 584.8, 645.0], ["TopMetal1", 584.8, 745.0], ["TopMetal1", 584.8, 845.0], ["TopMetal1", 584.8, 945.0], ["TopMetal1", 584.8, 1045.0], ["TopMetal1", 584.8, 1145.0], ["TopMetal1", 584.8, 1245.0], ["TopMetal1", 584.8, 1345.0], ["TopMetal1", 584.8, 1445.0], ["TopMetal1", 584.8, 1545.0],
    ["TopMetal1", 624.8, 45.0], ["TopMetal1", 624.8, 145.0], ["TopMetal1", 624.8, 245.0], ["TopMetal1", 624.8, 345.0], ["TopMetal1", 624.8, 445.0], ["TopMetal1", 624.8, 545.0], ["TopMetal1", 624.8, 645.0], ["TopMetal1", 624.8, 745.0], ["TopMetal1", 624.8, 845.0], ["TopMetal1", 624.8, 945.0], ["TopMetal1", 624.8, 1045.0], ["TopMetal1", 624.8, 1145.0], ["TopMetal1", 624.8, 1245.0], ["TopMetal1", 624.8, 1345.0], ["TopMetal1", 624.8, 1445.0], ["TopMetal1", 624.8, 1545.0],
    ["TopMetal1", 664.8, 45.0], ["TopMetal1", 664.8, 145.0], ["TopMetal1", 664.8, 245.0], ["TopMetal1", 664.8, 345.0], ["TopMetal1", 664.8, 445.0], ["TopMetal1", 664.8, 545.0], ["TopMetal1", 664.8, 645.0], ["TopMetal1", 664.8, 745.0], ["TopMetal1", 664.8, 845.0], ["TopMetal1", 664.8, 945.0], ["TopMetal1", 664.8, 1045.0], ["TopMetal1", 664.8, 1145.0], ["TopMetal1", 664.8, 1245.0], ["TopMetal1", 664.8, 1345.0], ["TopMetal1", 664.8, 1445.0], ["TopMetal1", 664.8, 1545.0],
    ["TopMetal1", 704.8, 45.0], ["TopMetal1", 704.8, 145.0], ["TopMetal1", 704.8, 245.0], ["TopMetal1", 704.8, 345.0], ["TopMetal1", 704.8, 445.0], ["TopMetal1", 704.8, 545.0], ["TopMetal1", 704.8, 645.0], ["TopMetal1", 704.8, 745.0], ["TopMetal1", 704.8, 845.0], ["TopMetal1", 704.8, 945.0], ["TopMetal1", 704.8, 1045.0], ["TopMetal1", 704.8, 1145.0], ["TopMetal1", 704.8, 1245.0], ["TopMetal1", 704.8, 1345.0], ["TopMetal1", 704.8, 1445.0], ["TopMetal1", 704.8, 1545.0],
    ["TopMetal1", 744.8, 45.0], ["TopMetal1", 744.8, 145.0], ["TopMetal1", 744.8, 245.0], ["TopMetal1", 744.8, 345.0], ["TopMetal1", 744.8, 445.0], ["TopMetal1", 744.8, 545.0], ["TopMetal1", 744.8, 645.0], ["TopMetal1", 744.8, 745.0], ["TopMetal1", 744.8, 845.0], ["TopMetal1", 744.8, 945.0], ["TopMetal1", 744.8, 1045.0], ["TopMetal1", 744.8, 1145.0], ["TopMetal1", 744.8, 1245.0], ["TopMetal1", 744.8, 1345.0], ["TopMetal1", 744.8, 1445.0], ["TopMetal1", 744.8, 1545.0],
    ["TopMetal1", 784.8, 45.0], ["TopMetal1", 784.8, 145.0], ["TopMetal1", 784.8, 245.0], ["TopMetal1", 784.8, 345.0], ["TopMetal1", 784.8, 445.0], ["TopMetal1", 784.8, 545.0], ["TopMetal1", 784.8, 645.0], ["TopMetal1", 784.8, 745.0], ["TopMetal1", 784.8, 845.0], ["TopMetal1", 784.8, 945.0], ["TopMetal1", 784.8, 1045.0], ["TopMetal1", 784.8, 1145.0], ["TopMetal1", 784.8, 1245.0], ["TopMetal1", 784.8, 1345.0], ["TopMetal1", 784.8, 1445.0], ["TopMetal1", 784.8, 1545.0],
    ["TopMetal1", 824.8, 45.0], ["TopMetal1", 824.8, 145.0], ["TopMetal1", 824.8, 245.0], ["TopMetal1", 824.8, 345.0], ["TopMetal1", 824.8, 445.0], ["TopMetal1", 824.8, 545.0], ["TopMetal1", 824.8, 645.0], ["TopMetal1", 824.8, 745.0], ["TopMetal1", 824.8, 845.0], ["TopMetal1", 824.8, 945.0], ["TopMetal1", 824.8, 1045.0], ["TopMetal1", 824.8, 1145.0], ["TopMetal1", 824.8, 1245.0], ["TopMetal1", 824.8, 1345.0], ["TopMetal1", 824.8, 1445.0], ["TopMetal1", 824.8, 1545.0],
    ["TopMetal1", 864.8, 45.0], ["TopMetal1", 864.8, 145.0], ["TopMetal1", 864.8, 245.0], ["TopMetal1", 864.8, 345.0], ["TopMetal1", 864.8, 445.0], ["TopMetal1", 864.8, 545.0], ["TopMetal1", 864.8, 645.0], ["TopMetal1", 864.8, 745.0], ["TopMetal1", 864.8, 845.0], ["TopMetal1", 864.8, 945.0], ["TopMetal1", 864.8, 1045.0], ["TopMetal1", 864.8, 1145.0], ["TopMetal1", 864.8, 1245.0], ["TopMetal1", 864.8, 1345.0], ["TopMetal1", 864.8, 1445.0], ["TopMetal1", 864.8, 1545.0],
    ["TopMetal1", 904.8, 45.0], ["TopMetal1", 904.8, 145.0], ["TopMetal1", 904.8, 245.0], ["TopMetal1", 904.8, 345.0], ["TopMetal1", 904.8, 445.0], ["TopMetal1", 904.8, 545.0], ["TopMetal1", 904.8, 645.0], ["TopMetal1", 904.8, 745.0], ["TopMetal1", 904.8, 845.0], ["TopMetal1", 904.8, 945.0], ["TopMetal1", 904.8, 1045.0], ["TopMetal1", 904.8, 1145.0], ["TopMetal1", 904.8, 1245.0], ["TopMetal1", 904.8, 1345.0], ["TopMetal1", 904.8, 1445.0], ["TopMetal1", 904.8, 1545.0],
    ["TopMetal1", 944.8, 45.0], ["TopMetal1", 944.8, 145.0], ["TopMetal1", 944.8, 245.0], ["TopMetal1", 944.8, 345.0], ["TopMetal1", 944.8, 445.0], ["TopMetal1", 944.8, 545.0], ["TopMetal1", 944.8, 645.0], ["TopMetal1", 944.8, 745.0], ["TopMetal1", 944.8, 845.0], ["TopMetal1", 944.8, 945.0], ["TopMetal1", 944.8, 1045.0], ["TopMetal1", 944.8, 1145.0], ["TopMetal1", 944.8, 1245.0], ["TopMetal1", 944.8, 1345.0], ["TopMetal1", 944.8, 1445.0], ["TopMetal1", 944.8, 1545.0],
    ["TopMetal1", 984.8, 45.0], ["TopMetal1", 984.8, 145.0], ["TopMetal1", 984.8, 245.0], ["TopMetal1", 984.8, 345.0], ["TopMetal1", 984.8, 445.0], ["TopMetal1", 984.8, 545.0], ["TopMetal1", 984.8, 645.0], ["TopMetal1", 984.8, 745.0], ["TopMetal1", 984.8, 845.0], ["TopMetal1", 984.8, 945.0], ["TopMetal1", 984.8, 1045.0], ["TopMetal1", 984.8, 1145.0], ["TopMetal1", 984.8, 1245.0], ["TopMetal1", 984.8, 1345.0], ["TopMetal1", 984.8, 1445.0], ["TopMetal1", 984.8, 1545.0],
    ["TopMetal1", 1024.8, 45.0], ["TopMetal1", 1024.8, 145.0], ["TopMetal1", 1024.8, 245.0], ["TopMetal1", 1024.8, 345.0], ["TopMetal1", 1024.8, 445.0], ["TopMetal1", 1024.8, 545.0], ["TopMetal1", 1024.8, 645.0], ["TopMetal1", 1024.8, 745.0], ["TopMetal1", 1024.8, 845.0], ["TopMetal1", 1024.8, 945.0], ["TopMetal1", 1024.8, 1045.0], ["TopMetal1", 1024.8, 1145.0], ["TopMetal1", 1024.8, 1245.0], ["TopMetal1", 1024.8, 1345.0], ["TopMetal1", 1024.8, 1445.0], ["TopMetal1", 1024.8, 1545.0],
]

[[mode]]
name = "func"
sdc = ["constraints/compositor.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/compositor.sdc"]
vars = { MODE = "shift" }

# The top takes 7 ns of each functional period outside the partition; in shift every port gets half.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The slab banks stand only in the top's RTL, which the bench runs around the partition.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"
