[
 "+test=allones +seed=10",
 "+test=allones_random +seed=11 +allones_per_mille=30 +hclk_ns=19.7"
]
