d7eaa59a0913b4464cba6e803dbc95473b5ac20e1ca3dc5ac488bf5d2e8334d2  6_final.odb
3796c98e71c63b9d08eaf5f12e2c9d7a3ba68352f4b33cab9e7b48d95acb9eb7  6_final.sdc
3599a4226777fbdd848c5691c1d1434648086cce727302df3b223b38b7e7af01  scan_chains.txt
