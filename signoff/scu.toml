# Neepawa-SCU top level: sign-off configuration

include = "signoff/scu.limits.toml"
design = "designs/scu.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement, and scan_en is held low in functional mode"

[[macro]]
name = "fakeram_256x128"
