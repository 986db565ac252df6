d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2  6_final.odb
3599a4226777fbdd848c5691c1d1434648086cce727302df3b223b38b7e7af01  scan_chains.txt
