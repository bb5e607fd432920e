# ============================================================================
# txfa_supply.toml : supply landings for the IR drop check
# ============================================================================

# Written by scripts/supply_sources.py from build/pnr/results/6_final.def. Every M7
# strap is fed at both die edges and at 6 points between them,
# 38.263 um apart (Yarra-TXFA integration notes, section 2.4).
[power]
sources.VDD = [
    ["M7", 8.856, 0.000], ["M7", 8.856, 38.263], ["M7", 8.856, 76.526], ["M7", 8.856, 114.789], ["M7", 8.856, 153.051], ["M7", 8.856, 191.314], ["M7", 8.856, 229.577], ["M7", 8.856, 267.840],
    ["M7", 19.656, 0.000], ["M7", 19.656, 38.263], ["M7", 19.656, 76.526], ["M7", 19.656, 114.789], ["M7", 19.656, 153.051], ["M7", 19.656, 191.314], ["M7", 19.656, 229.577], ["M7", 19.656, 267.840],
    ["M7", 30.456, 0.000], ["M7", 30.456, 38.263], ["M7", 30.456, 76.526], ["M7", 30.456, 114.789], ["M7", 30.456, 153.051], ["M7", 30.456, 191.314], ["M7", 30.456, 229.577], ["M7", 30.456, 267.840],
    ["M7", 41.256, 0.000], ["M7", 41.256, 38.263], ["M7", 41.256, 76.526], ["M7", 41.256, 114.789], ["M7", 41.256, 153.051], ["M7", 41.256, 191.314], ["M7", 41.256, 229.577], ["M7", 41.256, 267.840],
    ["M7", 52.056, 0.000], ["M7", 52.056, 38.263], ["M7", 52.056, 76.526], ["M7", 52.056, 114.789], ["M7", 52.056, 153.051], ["M7", 52.056, 191.314], ["M7", 52.056, 229.577], ["M7", 52.056, 267.840],
    ["M7", 62.856, 0.000], ["M7", 62.856, 38.263], ["M7", 62.856, 76.526], ["M7", 62.856, 114.789], ["M7", 62.856, 153.051], ["M7", 62.856, 191.314], ["M7", 62.856, 229.577], ["M7", 62.856, 267.840],
    ["M7", 73.656, 0.000], ["M7", 73.656, 38.263], ["M7", 73.656, 76.526], ["M7", 73.656, 114.789], ["M7", 73.656, 153.051], ["M7", 73.656, 191.314], ["M7", 73.656, 229.577], ["M7", 73.656, 267.840],
    ["M7", 84.456, 0.000], ["M7", 84.456, 38.263], ["M7", 84.456, 76.526], ["M7", 84.456, 114.789], ["M7", 84.456, 153.051], ["M7", 84.456, 191.314], ["M7", 84.456, 229.577], ["M7", 84.456, 267.840],
    ["M7", 95.256, 0.000], ["M7", 95.256, 38.263], ["M7", 95.256, 76.526], ["M7", 95.256, 114.789], ["M7", 95.256, 153.051], ["M7", 95.256, 191.314], ["M7", 95.256, 229.577], ["M7", 95.256, 267.840],
    ["M7", 106.056, 0.000], ["M7", 106.056, 38.263], ["M7", 106.056, 76.526], ["M7", 106.056, 114.789], ["M7", 106.056, 153.051], ["M7", 106.056, 191.314], ["M7", 106.056, 229.577], ["M7", 106.056, 267.840],
    ["M7", 116.856, 0.000], ["M7", 116.856, 38.263], ["M7", 116.856, 76.526], ["M7", 116.856, 114.789], ["M7", 116.856, 153.051], ["M7", 116.856, 191.314], ["M7", 116.856, 229.577], ["M7", 116.856, 267.840],
    ["M7", 127.656, 0.000], ["M7", 127.656, 38.263], ["M7", 127.656, 76.526], ["M7", 127.656, 114.789], ["M7", 127.656, 153.051], ["M7", 127.656, 191.314], ["M7", 127.656, 229.577], ["M7", 127.656, 267.840],
    ["M7", 138.456, 0.000], ["M7", 138.456, 38.263], ["M7", 138.456, 76.526], ["M7", 138.456, 114.789], ["M7", 138.456, 153.051], ["M7", 138.456, 191.314], ["M7", 138.456, 229.577], ["M7", 138.456, 267.840],
    ["M7", 149.256, 0.000], ["M7", 149.256, 38.263], ["M7", 149.256, 76.526], ["M7", 149.256, 114.789], ["M7", 149.256, 153.051], ["M7", 149.256, 191.314], ["M7", 149.256, 229.577], ["M7", 149.256, 267.840],
    ["M7", 160.056, 0.000], ["M7", 160.056, 38.263], ["M7", 160.056, 76.526], ["M7", 160.056, 114.789], ["M7", 160.056, 153.051], ["M7", 160.056, 191.314], ["M7", 160.056, 229.577], ["M7", 160.056, 267.840],
    ["M7", 170.856, 0.000], ["M7", 170.856, 38.263], ["M7", 170.856, 76.526], ["M7", 170.856, 114.789], ["M7", 170.856, 153.051], ["M7", 170.856, 191.314], ["M7", 170.856, 229.577], ["M7", 170.856, 267.840],
    ["M7", 181.656, 0.000], ["M7", 181.656, 38.263], ["M7", 181.656, 76.526], ["M7", 181.656, 114.789], ["M7", 181.656, 153.051], ["M7", 181.656, 191.314], ["M7", 181.656, 229.577], ["M7", 181.656, 267.840],
    ["M7", 192.456, 0.000], ["M7", 192.456, 38.263], ["M7", 192.456, 76.526], ["M7", 192.456, 114.789], ["M7", 192.456, 153.051], ["M7", 192.456, 191.314], ["M7", 192.456, 229.577], ["M7", 192.456, 267.840],
    ["M7", 203.256, 0.000], ["M7", 203.256, 38.263], ["M7", 203.256, 76.526], ["M7", 203.256, 114.789], ["M7", 203.256, 153.051], ["M7", 203.256, 191.314], ["M7", 203.256, 229.577], ["M7", 203.256, 267.840],
    ["M7", 214.056, 0.000], ["M7", 214.056, 38.263], ["M7", 214.056, 76.526], ["M7", 214.056, 114.789], ["M7", 214.056, 153.051], ["M7", 214.056, 191.314], ["M7", 214.056, 229.577], ["M7", 214.056, 267.840],
    ["M7", 224.856, 0.000], ["M7", 224.856, 38.263], ["M7", 224.856, 76.526], ["M7", 224.856, 114.789], ["M7", 224.856, 153.051], ["M7", 224.856, 191.314], ["M7", 224.856, 229.577], ["M7", 224.856, 267.840],
    ["M7", 235.656, 0.000], ["M7", 235.656, 38.263], ["M7", 235.656, 76.526], ["M7", 235.656, 114.789], ["M7", 235.656, 153.051], ["M7", 235.656, 191.314], ["M7", 235.656, 229.577], ["M7", 235.656, 267.840],
    ["M7", 246.456, 0.000], ["M7", 246.456, 38.263], ["M7", 246.456, 76.526], ["M7", 246.456, 114.789], ["M7", 246.456, 153.051], ["M7", 246.456, 191.314], ["M7", 246.456, 229.577], ["M7", 246.456, 267.840],
    ["M7", 257.256, 0.000], ["M7", 257.256, 38.263], ["M7", 257.256, 76.526], ["M7", 257.256, 114.789], ["M7", 257.256, 153.051], ["M7", 257.256, 191.314], ["M7", 257.256, 229.577], ["M7", 257.256, 267.840],
]
sources.VSS = [
    ["M7", 3.456, 0.000], ["M7", 3.456, 38.263], ["M7", 3.456, 76.526], ["M7", 3.456, 114.789], ["M7", 3.456, 153.051], ["M7", 3.456, 191.314], ["M7", 3.456, 229.577], ["M7", 3.456, 267.840],
    ["M7", 14.256, 0.000], ["M7", 14.256, 38.263], ["M7", 14.256, 76.526], ["M7", 14.256, 114.789], ["M7", 14.256, 153.051], ["M7", 14.256, 191.314], ["M7", 14.256, 229.577], ["M7", 14.256, 267.840],
    ["M7", 25.056, 0.000], ["M7", 25.056, 38.263], ["M7", 25.056, 76.526], ["M7", 25.056, 114.789], ["M7", 25.056, 153.051], ["M7", 25.056, 191.314], ["M7", 25.056, 229.577], ["M7", 25.056, 267.840],
    ["M7", 35.856, 0.000], ["M7", 35.856, 38.263], ["M7", 35.856, 76.526], ["M7", 35.856, 114.789], ["M7", 35.856, 153.051], ["M7", 35.856, 191.314], ["M7", 35.856, 229.577], ["M7", 35.856, 267.840],
    ["M7", 46.656, 0.000], ["M7", 46.656, 38.263], ["M7", 46.656, 76.526], ["M7", 46.656, 114.789], ["M7", 46.656, 153.051], ["M7", 46.656, 191.314], ["M7", 46.656, 229.577], ["M7", 46.656, 267.840],
    ["M7", 57.456, 0.000], ["M7", 57.456, 38.263], ["M7", 57.456, 76.526], ["M7", 57.456, 114.789], ["M7", 57.456, 153.051], ["M7", 57.456, 191.314], ["M7", 57.456, 229.577], ["M7", 57.456, 267.840],
    ["M7", 68.256, 0.000], ["M7", 68.256, 38.263], ["M7", 68.256, 76.526], ["M7", 68.256, 114.789], ["M7", 68.256, 153.051], ["M7", 68.256, 191.314], ["M7", 68.256, 229.577], ["M7", 68.256, 267.840],
    ["M7", 79.056, 0.000], ["M7", 79.056, 38.263], ["M7", 79.056, 76.526], ["M7", 79.056, 114.789], ["M7", 79.056, 153.051], ["M7", 79.056, 191.314], ["M7", 79.056, 229.577], ["M7", 79.056, 267.840],
    ["M7", 89.856, 0.000], ["M7", 89.856, 38.263], ["M7", 89.856, 76.526], ["M7", 89.856, 114.789], ["M7", 89.856, 153.051], ["M7", 89.856, 191.314], ["M7", 89.856, 229.577], ["M7", 89.856, 267.840],
    ["M7", 100.656, 0.000], ["M7", 100.656, 38.263], ["M7", 100.656, 76.526], ["M7", 100.656, 114.789], ["M7", 100.656, 153.051], ["M7", 100.656, 191.314], ["M7", 100.656, 229.577], ["M7", 100.656, 267.840],
    ["M7", 111.456, 0.000], ["M7", 111.456, 38.263], ["M7", 111.456, 76.526], ["M7", 111.456, 114.789], ["M7", 111.456, 153.051], ["M7", 111.456, 191.314], ["M7", 111.456, 229.577], ["M7", 111.456, 267.840],
    ["M7", 122.256, 0.000], ["M7", 122.256, 38.263], ["M7", 122.256, 76.526], ["M7", 122.256, 114.789], ["M7", 122.256, 153.051], ["M7", 122.256, 191.314], ["M7", 122.256, 229.577], ["M7", 122.256, 267.840],
    ["M7", 133.056, 0.000], ["M7", 133.056, 38.263], ["M7", 133.056, 76.526], ["M7", 133.056, 114.789], ["M7", 133.056, 153.051], ["M7", 133.056, 191.314], ["M7", 133.056, 229.577], ["M7", 133.056, 267.840],
    ["M7", 143.856, 0.000], ["M7", 143.856, 38.263], ["M7", 143.856, 76.526], ["M7", 143.856, 114.789], ["M7", 143.856, 153.051], ["M7", 143.856, 191.314], ["M7", 143.856, 229.577], ["M7", 143.856, 267.840],
    ["M7", 154.656, 0.000], ["M7", 154.656, 38.263], ["M7", 154.656, 76.526], ["M7", 154.656, 114.789], ["M7", 154.656, 153.051], ["M7", 154.656, 191.314], ["M7", 154.656, 229.577], ["M7", 154.656, 267.840],
    ["M7", 165.456, 0.000], ["M7", 165.456, 38.263], ["M7", 165.456, 76.526], ["M7", 165.456, 114.789], ["M7", 165.456, 153.051], ["M7", 165.456, 191.314], ["M7", 165.456, 229.577], ["M7", 165.456, 267.840],
    ["M7", 176.256, 0.000], ["M7", 176.256, 38.263], ["M7", 176.256, 76.526], ["M7", 176.256, 114.789], ["M7", 176.256, 153.051], ["M7", 176.256, 191.314], ["M7", 176.256, 229.577], ["M7", 176.256, 267.840],
    ["M7", 187.056, 0.000], ["M7", 187.056, 38.263], ["M7", 187.056, 76.526], ["M7", 187.056, 114.789], ["M7", 187.056, 153.051], ["M7", 187.056, 191.314], ["M7", 187.056, 229.577], ["M7", 187.056, 267.840],
    ["M7", 197.856, 0.000], ["M7", 197.856, 38.263], ["M7", 197.856, 76.526], ["M7", 197.856, 114.789], ["M7", 197.856, 153.051], ["M7", 197.856, 191.314], ["M7", 197.856, 229.577], ["M7", 197.856, 267.840],
    ["M7", 208.656, 0.000], ["M7", 208.656, 38.263], ["M7", 208.656, 76.526], ["M7", 208.656, 114.789], ["M7", 208.656, 153.051], ["M7", 208.656, 191.314], ["M7", 208.656, 229.577], ["M7", 208.656, 267.840],
    ["M7", 219.456, 0.000], ["M7", 219.456, 38.263], ["M7", 219.456, 76.526], ["M7", 219.456, 114.789], ["M7", 219.456, 153.051], ["M7", 219.456, 191.314], ["M7", 219.456, 229.577], ["M7", 219.456, 267.840],
    ["M7", 230.256, 0.000], ["M7", 230.256, 38.263], ["M7", 230.256, 76.526], ["M7", 230.256, 114.789], ["M7", 230.256, 153.051], ["M7", 230.256, 191.314], ["M7", 230.256, 229.577], ["M7", 230.256, 267.840],
    ["M7", 241.056, 0.000], ["M7", 241.056, 38.263], ["M7", 241.056, 76.526], ["M7", 241.056, 114.789], ["M7", 241.056, 153.051], ["M7", 241.056, 191.314], ["M7", 241.056, 229.577], ["M7", 241.056, 267.840],
    ["M7", 251.856, 0.000], ["M7", 251.856, 38.263], ["M7", 251.856, 76.526], ["M7", 251.856, 114.789], ["M7", 251.856, 153.051], ["M7", 251.856, 191.314], ["M7", 251.856, 229.577], ["M7", 251.856, 267.840],
    ["M7", 262.656, 0.000], ["M7", 262.656, 38.263], ["M7", 262.656, 76.526], ["M7", 262.656, 114.789], ["M7", 262.656, 153.051], ["M7", 262.656, 191.314], ["M7", 262.656, 229.577], ["M7", 262.656, 267.840],
]
