# Templemore-CTE: metal fill of the finished block, in its GDS alone.
# KLayout DRC script; it writes only the fill cells into $output, and
# merge_fill.py places them in the block's top cell.
#
# Rules, from the kit's design rules, sections 5.18 (Metal(n):filler) and
# 5.23 (TopMetal1:filler): filler width 1 to 5 um (MnFil.a1, MnFil.a2),
# filler space at least 0.42 um (MnFil.b), filler to metal at least 0.42 um
# (MnFil.c); TopMetal1 filler 5 to 10 um wide, 3 um from TopMetal1 and from
# other fillers (TM1Fil.a, .a1, .b, .c). The kit's density rules ask for 35 %
# of Metal1 to Metal5 over the die, 25 % of TopMetal1, and 25 % to 75 % of
# each layer in every window of 800 um.
#
# Here fillers keep 0.45 to 0.55 um (Metal2, Metal3) or 0.5 to 0.7 um (the
# other layers) from metal, 0.6 um or more from each other, 1 um inside the
# outline, and out of the SRAMs on Metal1 to Metal4. TopMetal2 belongs to
# the chip and gets none. The kit's own filler fills only inside a seal
# ring, so it serves the chip, not the block.
#
# usage: klayout -b -r metal_fill.drc -rd input=A.gds -rd output=F.gds -rd top=cte_top
source($input, $top)
target($output, $top)

die = extent.bbox
region = polygon_layer
region.insert(die.enlarged(-1.0, -1.0))   # 1 um clear of the outline for the chip's wires

sram_outline = input(25, 0).sized(1.0)    # SRAM marker layer of the kit's macros
trans = input(26, 0)
nofill_all = input(160, 0)

# passes: [width, height, margin]; footprint = shape + margin on each side
def fill_layer(name, ly, dt, region, metal, keep_out, passes, clear)
  log("fill #{name}")
  left = region - metal.sized(clear) - keep_out
  passes.each_with_index do |(w, h, m), i|
    pat = fill_pattern("CTE_#{name}_FILL_#{i}").shape(ly, dt, box(0.0, 0.0, w, h)).origin(-m, -m).dim(w + 2 * m, h + 2 * m)
    if i < passes.size - 1
      left = left.fill_with_left(pat, hstep(w + 2 * m), vstep(h + 2 * m), multi_origin)
    else
      left.fill(pat, hstep(w + 2 * m), vstep(h + 2 * m), multi_origin)
    end
  end
end

# Preferred directions: Metal1, Metal3, Metal5 horizontal; Metal2, Metal4 vertical.
# Long thin fillers follow the channels that the routes leave.
horizontal = [[4.0, 4.0, 0.5], [2.0, 2.0, 0.3], [3.4, 1.0, 0.3], [1.0, 1.0, 0.3]]
vertical = [[4.0, 4.0, 0.5], [2.0, 2.0, 0.3], [1.0, 3.4, 0.3], [1.0, 1.0, 0.3]]
# Metal2 and Metal3 carry most routes and need the denser set: larger squares, 0.45 um from metal
dense_h = [[4.5, 4.5, 0.4], [2.0, 2.0, 0.3], [3.4, 1.0, 0.3], [1.0, 1.0, 0.3]]
dense_v = [[4.5, 4.5, 0.4], [2.0, 2.0, 0.3], [1.0, 3.4, 0.3], [1.0, 1.0, 0.3]]
[[1, 8, horizontal, 0.2], [2, 10, dense_v, 0.15], [3, 30, dense_h, 0.15], [4, 50, vertical, 0.2], [5, 67, horizontal, 0.2]].each do |n, l, passes, clear|
  metal = input(l, 0) + input(l, 2) + input(l, 23) + input(l, 24)
  keep = trans.sized(1.0) + nofill_all
  keep = keep + sram_outline if n <= 4
  fill_layer("M#{n}", l, 22, region, metal, keep, passes, clear)
end

# TopMetal1: 5 x 10 um, 3.05 um apart and from TopMetal1
log("fill TM1")
tm1 = input(126, 0) + input(126, 2) + input(126, 23) + input(126, 24)
tm1_free = region - tm1.sized(3.05) - trans.sized(4.9) - nofill_all
pat = fill_pattern("CTE_TM1_FILL").shape(126, 22, box(0.0, 0.0, 5.0, 10.0))
tm1_free.fill(pat, hstep(8.05), vstep(13.05), multi_origin)
