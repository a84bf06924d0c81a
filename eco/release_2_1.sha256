49730f5d68bad15d4c1b5c4fee98408035185dc26caf7a5ad9bdc5e334234386  build/compositor/final.def
0a689316f42bca28fb72847fbaf9a5afa6ca9a739d8e4aba3e19286c39266456  build/lourmarin_vr/7_eco.def
