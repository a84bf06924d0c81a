65faa1658719b009e953f5cdf08113287045aa87e4cc847871dbbdd4087ff2ea  build/compositor/7_eco.def
0aa4fa98fc9a35c7130d55a0e3caa3e9fcada8d2907b71dd173027a5f8acebc2  build/lourmarin_vr/7_eco.def
7ebefc27e4f7807397f231a588b97dfde6148d1e3986b8ea1fdd57cf76d46036  build/lourmarin_vr/final.def
