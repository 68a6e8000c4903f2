release,final_def_sha256,release_record
1.1,db28ab9ed91f6948e7f3cfaf258a1c07eab2a062b306ec464ba044c588946f19,runs/release_views.rst
1.2,5fe931915769992c8f76aecc627ecd3bfe9fd1c52bc8cfeb5573093edc1056fd,runs/release_views_eco1.rst
S45 1.0,7508553fa5bb168757aa77d197b0d289c5d2ec49a4211a0abe5375719081e8a2,runs/release_views_s45.rst
