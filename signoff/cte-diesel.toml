# Templemore-CTE, level cte (flat block): sign-off of the diesel revision.
# It is the base configuration with the diesel's outline and pins compared
# with the base revision's final layout. Run it with -D revision=diesel.
include = ["signoff/cte.toml"]

# Both revisions ship in one outline with one pin placement, so the diesel's
# die, core, pin shapes and pin order must equal the base's
[frozen]
start = "$work/results/ihp-sg13g2/cte/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the diesel revision keeps the base revision's outline, pins and pin order (Templemore-CTE interface)"
