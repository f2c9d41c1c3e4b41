91984775ed3d935ce6f611411fa4615a5ab8c679195e5d19dc12c25965b864c4  6_final.def
32b7d62f5a83f12f1e8179b4cd46056e7fc3c046c5296c37f3b2bd8610c97bd2  6_final.gds
